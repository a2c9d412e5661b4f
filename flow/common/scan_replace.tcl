source [file join [file dirname [info script]] rules.tcl]

# Swap every flop for its scan twin by odb. scan_replace crashes on IHP once the grid exists, and this
# keeps the instance names. The scan input takes the flop's own Q until the chains are stitched.
proc vsi_scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan: the design has no scan_en net"
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[vsi_rules::is_flop $master] && [$master findMTerm SCE] eq "NULL"} {
      lappend flops $inst
    }
  }

  set swapped 0
  foreach inst $flops {
    set master [$inst getMaster]
    set scan_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 912 "scan: [$master getName] has no scan twin $scan_name"
    }

    # CONNECTIONS OF THE OLD FLOP
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    # SCAN FLOP IN ITS PLACE
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {![dict exists $nets Q]} {
      dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
      [$scan_inst findITerm Q] connect [dict get $nets Q]
    }
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  utl::info FLW 913 "scan: $swapped flops replaced by scan flops"
}

vsi_scan_replace
