source flow/common/open.tcl
source flow/top/settings.tcl
source flow/common/scan_swap.tcl

# the swap makes every flop anew, so the flops join their unit groups again
set dbu [$block getDbUnitsPerMicron]
source flow/top/unit_groups.tcl

write_stage scan
