source [file join [file dirname [info script]] scan.tcl]

# plain flops become scan flops with the same output and shift enable from scan_en. Until the chains are
# stitched by place, each scan input takes its own flop's output, so that no data pin is left untimed.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set twin [scan_twin $master]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    lappend kept "[$inst getName] $master"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept { puts "  not scanned: $line" }
global_connect
