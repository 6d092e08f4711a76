// ============================================================================
// probe.vlt : bench signals that the driver reads
// ============================================================================

`verilator_config

public_flat_rd -module "pambiche_tb" -var "clk"
public_flat_rd -module "pambiche_tb" -var "rst_n"
public_flat_rd -module "pambiche_tb" -var "m_axis_*"
