# Route the change with every other wire held

# Read the nets of the change and the neighbours freed for it
# UNC_FREE, where given, names release nets next to the change whose wires are routed again with it, because the
# router found no clean way past them while they were held.
proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        lappend names $line
      }
    }
    close $file
  }
  return $names
}
set change_names [read_names $::env(UNC_TOUCHED)]
set freed_names [expr {[info exists ::env(UNC_FREE)] ? [read_names $::env(UNC_FREE)] : {}}]

proc read_layout {def} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
}

switch $::env(UNC_ROUTE_STEP) {
  hold {
    # Hold every other wire as a special wire
    # The router moves neighbours and clock trunks of the nets that it routes, whatever their wire type or marks,
    # and leaves special nets alone. So each held net's wire is written as special wires of the same shapes, into
    # a DEF for a routing session of its own: routed from the database, the router crashed writing its pin access
    # points back.
    read_db $::env(UNC_CHANGED_DB)
    set block [ord::get_db_block]
    set change [dict create]
    foreach name [concat $change_names $freed_names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "Uncorrectable route: net $name was removed by the change"
        continue
      }
      if {[$net isSpecial]} {
        error "Uncorrectable route: $name is a special net"
      }
      dict set change $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_def $::env(UNC_RESULTS)/6_0_unrouted.def

    # Collect the router's patches from the DEF
    # The wire path iterator gives segments and vias but not the RECT patches that fill minimum areas, and a patch
    # that the router cannot see gets shorted (r51), so each is read from the DEF with its statement's layer.
    set patches [dict create]
    set file [open $::env(UNC_RESULTS)/6_0_unrouted.def]
    set in_nets 0
    while {[gets $file line] >= 0} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      } elseif {[string match "END NETS*" $line]} {
        break
      } elseif {$in_nets} {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
          set net_name $name
        }
        regexp {(?:ROUTED|NEW) (\S+)} $line -> layer_name
        if {[regexp {\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y dx1 dy1 dx2 dy2]} {
          dict lappend patches $net_name [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
            [expr {$y + $dy2}]]
        }
      }
    }
    close $file
    set tech [ord::get_db_tech]
    set patch_count 0

    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held 0
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $change [$net getName]] || [$net getWire] eq "NULL"} {
        continue
      }
      set wire [$net getWire]
      set swire [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [$point x] [$point y] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
          lassign $patch layer_name x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
          incr patch_count
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      incr held
    }
    puts "Uncorrectable route: $held nets held as $shapes special shapes and $patch_count patches, [dict size $change] to route,\
      [llength $freed_names] of them freed neighbours: $freed_names"
    write_def $::env(UNC_RESULTS)/6_0_held.def
  }

  route {
    # Route the change
    # The antenna repair takes jumpers only, since a metal-only change cannot add a diode. It works on the global
    # routes with a margin of 30%, because the detailed routes came out up to 2.4% over the global estimate (r52,
    # u_bins.upd_counter[4] at 204.7 against 200), and jumpers added after detailed routing mended nothing.
    read_layout $::env(UNC_RESULTS)/6_0_held.def
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(FASTROUTE_TCL)
    global_route -verbose
    repair_antennas -jumper_only -ratio_margin 30
    set drc_report $::env(UNC_REPORTS)/6_0_route_drc.rpt
    set start [clock seconds]
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(UNC_ROUTE_END_ITERATION)
    puts "Uncorrectable route: detailed routing took [expr {[clock seconds] - $start}] s"
    set antennas [check_antennas -report_file $::env(UNC_REPORTS)/6_0_route_antennas.rpt]
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    puts "Uncorrectable route: $violations routing violations, $antennas nets over the antenna rule"
    write_def $::env(UNC_RESULTS)/6_0_routed.def
    if {$violations > 0 || $antennas > 0} {
      error "Uncorrectable route: $violations routing violations, $antennas antenna nets"
    }
  }

  final {
    # Read the layout with the routed change back, mark it and lock the cells that were locked
    read_layout $::env(UNC_RESULTS)/6_0_final.def
    set block [ord::get_db_block]
    set file [open $::env(UNC_MARKS)]
    set marks 0
    set locked 0
    foreach line [split [string trim [read $file]] \n] {
      regexp {^(inst|net|locked) (.*)$} $line -> kind name
      set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
      if {$object eq "NULL"} {
        error "Uncorrectable route: no cell or net $name to mark"
      }
      if {$kind eq "locked"} {
        $object setPlacementStatus LOCKED
        incr locked
      } else {
        $object setDoNotTouch 1
        incr marks
      }
    }
    close $file
    puts "Uncorrectable route: $marks do-not-touch marks set again, $locked cells locked again"
    set unrouted {}
    foreach name [concat $change_names $freed_names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $name
      }
    }
    if {[llength $unrouted] > 0} {
      error "Uncorrectable route: unrouted nets $unrouted"
    }

    # Write the database, the DEF for the GDS, the netlist and the extraction
    write_db $::env(UNC_RESULTS)/6_final.odb
    write_def $::env(UNC_RESULTS)/6_final.def
    source $::env(SCRIPTS_DIR)/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $::env(UNC_RESULTS)/6_final.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(UNC_RESULTS)/6_final.spef
  }
}
