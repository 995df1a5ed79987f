# ----------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 2_5_taps

set db [ord::get_db]

# Scan enable pins join scan_en, and the timing-driven placement builds
# its buffer tree
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Kit flop names map to scan names by an s in front (edfxtp to sedfxtp)
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)(_[0-9]+)$} $master_name -> prefix kind size]} {
    return ""
  }
  return "${prefix}s$kind$size"
}

set swapped 0
set missing {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $missing] > 0} {
  error "flops without a scan twin: [lsort -unique $missing]"
}
if {$swapped == 0} {
  error "no flop was swapped"
}
puts "scan swap: $swapped flops"

global_connect

save_stage 3_1_scan_swap
