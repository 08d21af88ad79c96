# ----------------------------------------------------------------------
# scan_swap.tcl
# Flops to scan flops and clock-gate test enables to scan_en
# ----------------------------------------------------------------------

# Each DFFHQNxN or DFFLQNxN becomes SDFHxN or SDFLxN of the same threshold,
# with SE on scan_en; SI stays open until scan_stitch.tcl chains the flops
# after global placement. Every ICG test enable is moved to scan_en, so
# that all registers shift in the shift mode.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 20 "the design has no scan_en net"
}

# ----------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
    # The scan twin has two more pins, so the instance is made anew under
    # the same name and on the same nets.
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } elseif {[regexp {^DFF} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 21 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# ----------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------

set gates 0
set ties  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {$net eq $scan_en} continue
  if {$net ne "NULL"} {
    $enable disconnect
    lappend ties $net
  }
  $enable connect $scan_en
  incr gates
}

# Tie cells left without a load go too.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan swap: $swapped flops to scan flops, $gates clock-gate test enables to scan_en"

# ----------------------------------------------------------------------
# Flow timing
# ----------------------------------------------------------------------

# The flow leaves scan_en free, so that placement buffers it and later
# repair sees the shift paths; sign-off holds it low in func.
unset_case_analysis [get_ports scan_en]
