# every flop becomes its scan twin (same drive, same threshold); SI is stitched after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [lmap inst [$block getInsts] {set inst}] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match SDFH* $name] || [string match ICG* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size threshold]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$threshold]
  set flop [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates must stay open while shifting, whether synthesis or the RTL placed them
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}

global_connect

set scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan
  }
}
puts "stage scan: $swapped flops swapped, $scan scan flops, $gates clock gates on scan_en"
