source flow/common/open.tcl
source flow/common/scan_swap.tcl
write_stage scan
