source [file join [file dirname [file normalize [info script]]] stdcell_liberty.tcl]

# FLAT ROUTED BLOCK
proc read_flat_block {corner {signoff_out build/signoff}} {
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
  }
  set corner_name [dict get $corner_names $corner]
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  set libraries [list [stdcell_liberty_file $corner_name]]
  foreach size {64x64 512x64 1024x64 256x32} {
    lappend libraries $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $sram_corners $corner].lib
  }
  set netlists [list $signoff_out/vsi_channel/layout/final.v $signoff_out/vsi_top/layout/final.v]
  set top_spef $signoff_out/vsi_top/parasitics/$corner_name.spef
  set channel_spef $signoff_out/vsi_channel/parasitics/$corner_name.spef
  foreach file [concat $libraries $netlists [list $top_spef $channel_spef]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  foreach library $libraries {
    read_liberty $library
    report_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {[catch {link_design -no_black_boxes vsi_top} message] || ![sta::network_is_linked]} {
    error "vsi_top did not link: $message"
  }
  set partitions [get_cells -quiet -filter "ref_name == vsi_channel" *]
  if {[llength $partitions] != 4} {
    error "expected 4 instances of vsi_channel, found [llength $partitions]"
  }

  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $channel_spef
  }
  return [list $top_spef $channel_spef]
}

# A copy of an SDC whose port budgets count from the clock at the block's pin, with no reference register.
# The block's views have no registers to refer to, and a chip times them from the clock at the pin.
proc port_clock_sdc {source copy} {
  set stream [open $source]
  set text [read $stream]
  close $stream
  set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $count
}
