# Every cell of the clock networks, from each clock port down to the registers
# Columns: instance, master, depth, clock gate above it (or the port), registers below, kind
read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
set out [open $::env(LEVELS_OUT) w]
puts $out "instance\tmaster\tdepth\tgate\tregisters\tkind"

proc walk {net depth gate} {
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      puts $::out "[$inst getName]\t[$master getName]\t$depth\t$gate\t1\tregister"
      incr total
      continue
    }
    if {[$master isBlock]} {
      puts $::out "[$inst getName]\t[$master getName]\t$depth\t$gate\t0\tmacro"
      continue
    }
    set below $gate
    if {[$master findMTerm GCLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set below [$inst getName]
      set output [$inst findITerm GCLK]
    } else {
      set output [$inst getFirstOutput]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      utl::error FLW 90 "clock cell [$inst getName] drives nothing"
    }
    set count [walk [$output getNet] [expr {$depth + 1}] $below]
    puts $::out "[$inst getName]\t[$master getName]\t$depth\t$gate\t$count\tcell"
    incr total $count
  }
  return $total
}

foreach port {clk ring_clk} {
  puts "$port: [walk [[$block findBTerm $port] getNet] 0 $port] registers"
}
close $out
