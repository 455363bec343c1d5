# reads an SDC and stops on any name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
  if {[llength $misses]} {
    utl::error FLW 1 "[llength $misses] constraints in $file match nothing"
  }
}

proc fail_unless_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 2 "timing checks are not complete"
  }
}

proc fail_on_illegal_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set bad 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {![string match *PLACED* [$macro getPlacementStatus]] && [$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      puts "macro [$macro getName] is not placed"
      incr bad
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro [$macro getName] lies outside the die"
      incr bad
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro [$macro getName] overlaps [$other getName]"
        incr bad
      }
    }
  }
  if {$bad} {
    utl::error FLW 3 "$bad macro placement faults"
  }
}

proc fail_on_open_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins unconnected"
  }
}

# the checks that every stage passes, then its database
proc finish_stage {} {
  fail_unless_constrained
  fail_on_illegal_macros
  fail_on_open_supplies
  write_db $::env(DB_OUT)
  if {[info exists ::env(DEF_OUT)] && $::env(DEF_OUT) ne ""} {
    write_def $::env(DEF_OUT)
  }
}
