include = ["signoff/adelaide_ibp.limits.toml", "signoff/power_sources.toml", "signoff/corners.toml"]
design = "design_eco.json"

[files]
synth = "build/adelaide_ibp_eco/synth/1_synth.v"
def = "build/adelaide_ibp_eco/12_final.def"
gds = "build/adelaide_ibp_eco/final/adelaide_ibp.gds"

# the respin rewires spare cells in metal on the base's final layout
[frozen]
start = "build/adelaide_ibp/12_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only respin: every cell, the clock tree and the pins stay where the base has them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside resets, each taken through its own synchronizer"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_run", "u_cdc.access_request", "u_cdc.core_idle", "u_cdc.error_request", "u_cdc.error_seen", "spare_g153_clk_flop_0", "spare_regfile_apb_flop_2", "u_cdc.running", "u_cdc.segments_gray", "u_ray_table.table_done"]
reason = "run and table handshakes, idle level, error and cycle-slip handshakes and the Gray segment count, each bit through ibp_sync; the respin's slip request and seen flops are the spares that flow/eco.tcl names in its report"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_in_reset"]
reason = "core reset state, set by the core reset and carried to the APB clock through ibp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_window", "u_apb.reg_threshold", "u_apb.reg_carrier", "u_apb.reg_time_origin", "u_apb.reg_time_scale", "u_apb.reg_phase_origin", "u_apb.reg_phase_scale"]
to = ["u_cdc.cfg_*"]
reason = "configuration is writable only while RUN and RUNNING are 0, and is copied once the synchronized RUN is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_wdata", "u_cdc.held_addr"]
to = ["u_ray_table.pin_*", "u_ray_table.access_bank"]
reason = "table access held by the APB side from request to acknowledge, used once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ray_table.table_rdata"]
to = ["u_cdc.access_rdata"]
reason = "table read data held by the core from acknowledge to the request's withdrawal, taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["capture"]
reason = "in test mode both resets bypass their synchronizers and reach the flops straight from the tester"

# the respin's own targets: a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
