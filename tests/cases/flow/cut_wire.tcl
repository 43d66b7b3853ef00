# a routed partition with the wire of one net taken away, which the routed-layout check must refuse
source flow/common/open.tcl
set net [[ord::get_db_block] findNet core_rst_n]
odb::dbWire_destroy [$net getWire]
write_db $out/cut_wire.odb
