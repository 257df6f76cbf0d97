# scan flops for plain flops, before placement. The kit's scan flops have no
# asynchronous reset and only a QN output, matching the DFFHQN and DFFLQN that
# synthesis is limited to. The reset synchronizers' flops stay plain
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set scan_masters {DFFHQN SDFHx1 DFFLQN SDFLx1}
set kept {u_clk_reset.u_core_reset.* u_clk_reset.u_tck_reset.*}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)x[0-9]+_ASAP7_75t_(.+)$} $master_name -> kind vt]} {
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $kept {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend plain $name
    continue
  }

  set scan_master [$db findMaster "[dict get $scan_masters $kind]_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops swapped in: $swapped; plain flops kept: [llength $plain] ([join $plain {, }])"
if {[llength $plain] != 4} {
  error "expected the four reset synchronizer flops to stay plain"
}
