# ============================================================================
# routed_image.tcl : routed layout picture without supply straps
# ============================================================================

set level $::env(LEVEL)
read_db $::env(PAMBICHE_ROOT)/build/$level/results/asap7/$level/base/6_final.odb

# Supply straps cover the cells on M5 and M6, so they are left out.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -resolution 0.12 $::env(PAMBICHE_ROOT)/runs/$level/routed.png
