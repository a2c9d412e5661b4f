set level $::env(SRAM_LEVEL)
set stage [expr {[info exists ::env(SRAM_STAGE)] ? $::env(SRAM_STAGE) : "6_final"}]
set variant [expr {[info exists ::env(SRAM_VARIANT)] ? $::env(SRAM_VARIANT) : "eco"}]
set database build/$level/results/ihp-sg13g2/$level/$variant/$stage.odb
if {![file exists $database]} {
  puts "SRAM input report FAIL: missing $database"
  exit 1
}
read_db $database

# CELLS BETWEEN LAUNCH FLOP AND MACRO PIN
# Each driven macro input is followed back through single-input buffers and delay cells to its
# launch point, and the cells on the way are counted.
set block [ord::get_db_block]
set pins 0
set cells 0
set delay_cells 0
set bare 0
set tied 0
set histogram {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set count 0
    set delays 0
    set source ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      set source [$master getName]
      if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
        break
      }
      incr count
      if {[string match sg13g2_dly* [$master getName]]} {
        incr delays
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    # Tied pins (bit masks, test inputs) need no hold delay.
    if {[string match sg13g2_tie* $source]} {
      incr tied
      continue
    }
    if {$count == 0} {
      incr bare
    }
    incr pins
    incr cells $count
    incr delay_cells $delays
    dict incr histogram $count
  }
}
if {$pins == 0} {
  puts "SRAM input report FAIL: no driven macro inputs found"
  exit 1
}
puts [format "SRAM inputs %s %s: %d driven pins, %d buffers and delay cells in front of them (%d delay cells), %d pins with none, %d tied pins" \
  $level $stage $pins $cells $delay_cells $bare $tied]
foreach count [lsort -integer [dict keys $histogram]] {
  puts [format "SRAM inputs %s %s: %3d cells in front of %d pins" $level $stage $count [dict get $histogram $count]]
}
