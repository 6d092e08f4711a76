// ============================================================================
// sim_main.cpp : bench driver with a windowed SAIF dump
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "Vbench___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "");

    // Window and scopes
    std::string saif_file;
    uint64_t from_ps = 0;
    uint64_t to_ps = 0;
    std::vector<std::string> scopes;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument.rfind("+saif=", 0) == 0) saif_file = argument.substr(6);
        if (argument.rfind("+saif_from_ps=", 0) == 0) from_ps = std::stoull(argument.substr(14));
        if (argument.rfind("+saif_to_ps=", 0) == 0) to_ps = std::stoull(argument.substr(12));
        if (argument.rfind("+saif_scope=", 0) == 0) scopes.push_back(argument.substr(12));
    }
    if (!saif_file.empty() && (to_ps <= from_ps || scopes.empty())) {
        std::fprintf(stderr, "IDLE_POWER error: empty SAIF window or no scope\n");
        return 2;
    }

    // The dump keeps its own time base from the window start, so that the
    // file's DURATION is the window alone and not the time since power-on.
    auto saif = std::make_unique<VerilatedSaifC>();
    bool dumping = false;
    bool dumped = false;

    auto* root = top->rootp;
    uint64_t dumped_ps = 0;
    bool clock_before = false;
    bool handshake_before = false;
    bool last_before = false;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now_ps = context->time();

        // Voxel stream tile ends
        const bool clock_now = root->pambiche_tb__DOT__clk;
        const bool reset_released = root->pambiche_tb__DOT__rst_n;
        if (reset_released && clock_now && !clock_before && handshake_before && last_before) {
            std::printf("IDLE_POWER tlast_ps %llu\n", static_cast<unsigned long long>(now_ps));
        }
        clock_before = clock_now;
        handshake_before = root->pambiche_tb__DOT__m_axis_tvalid && root->pambiche_tb__DOT__m_axis_tready;
        last_before = root->pambiche_tb__DOT__m_axis_tlast;

        // Activity window
        if (!saif_file.empty() && !dumping && !dumped && now_ps >= from_ps) {
            top->trace(saif.get(), 99);
            for (const auto& scope : scopes) saif->dumpvars(99, scope);
            saif->open(saif_file.c_str());
            dumping = true;
        }
        if (dumping) {
            dumped_ps = now_ps - from_ps;
            saif->dump(dumped_ps);
        }

        if (!top->eventsPending()) break;
        const uint64_t next_ps = top->nextTimeSlot();

        // Values hold until the next time slot, so the window closes before it
        if (dumping && next_ps > to_ps) {
            if (dumped_ps < to_ps - from_ps) saif->dump(to_ps - from_ps);
            saif->close();
            dumping = false;
            dumped = true;
        }
        context->time(next_ps);
    }

    if (!saif_file.empty() && !dumped) {
        std::fprintf(stderr, "IDLE_POWER error: the run ended before the SAIF window closed\n");
        return 3;
    }
    top->final();
    return 0;
}
