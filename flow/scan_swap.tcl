# ------------------------------------------------------------------------------
# scan_swap.tcl    Plain flops swapped for their SDFH scan twins
# ------------------------------------------------------------------------------

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 201 "no scan_en net"
}

# The first two stages of each reset synchronizer have no reset, stay plain
# and are the only flops outside the chains.
set unscanned {u_rst_core.stage1_n* u_rst_core.stage2_n* u_rst_fab.stage1_n* u_rst_fab.stage2_n*}

proc is_unscanned {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[is_unscanned $name $unscanned]} {
    lappend kept $name
    continue
  }

  # DFFHQN and SDFH differ in their pins, so the cell is rebuilt in place
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# ==============================================================================
# Check
# ==============================================================================

puts "Scan swap: $swapped flops swapped, [llength $kept] kept plain: [lsort $kept]"
if {[llength $kept] != 4} {
  utl::error FLW 202 "expected the four reset synchronizer flops to stay plain, found [llength $kept]"
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|SDFL)} $master_name] && ![is_unscanned [$inst getName] $unscanned]} {
    utl::error FLW 203 "[$inst getName] ($master_name) has no scan twin"
  }
}
