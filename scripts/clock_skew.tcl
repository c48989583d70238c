# Clock arrival and skew per domain and per crossing flop pair, for openroad -exit

namespace eval clock_skew {
  variable clocks {clk_800 clk_400 clk_200}
  variable limit 80.0
  # Mean insertion per domain, and how far it may stray. The chip's tree is
  # balanced to these figures, so an error shows as skew at every port
  # register, and it gets half of the 80 ps budget.
  variable insertion {clk_800 350.0 clk_400 420.0 clk_200 420.0}
  variable insertion_tolerance 40.0

  # Arrival of the clock's active edge at a register clock pin, in ps from the
  # clk_800 pin, mid-way between early and late unless the side is late. The
  # midpoint cancels the OCV derate, which would otherwise show up as skew.
  # An empty scene takes every scene. With several scenes loaded, OpenSTA
  # takes a generated clock's early source latency from the fastest corner,
  # so such a session must name one scene and read the late side only.
  proc arrival {pin clock edge scene {side mid}} {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time $edge]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set early ""
    set late ""
    foreach transition {rise fall} {
      foreach min_max {min max} {
        set paths [$vertex path_iterator $transition $min_max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_scene path_clock path_mark]} continue
          if {$path_clock ne $clock || $path_mark ne $mark} continue
          if {$scene ne "" && $path_scene ne $scene} continue
          set time [expr {([$path arrival] - $edge_time) * 1e12}]
          if {$min_max eq "min"} {
            if {$early eq "" || $time < $early} { set early $time }
          } else {
            if {$late eq "" || $time > $late} { set late $time }
          }
        }
        $paths finish
      }
    }
    if {$early eq "" || $late eq ""} {
      return ""
    }
    if {$side eq "late"} {
      return $late
    }
    return [expr {($early + $late) / 2.0}]
  }

  # Clock pins of the registers that drive the generated clocks' sources
  proc divider_pins {} {
    variable clocks
    set found {}
    foreach clock $clocks {
      set object [sta::find_clock $clock]
      if {$object eq "NULL" || $object eq ""} {
        error "clock $clock is not defined by the SDC"
      }
      if {![$object is_propagated]} {
        error "clock $clock is ideal, the SDC must see ::clock_tree_built"
      }
      if {[$object is_generated]} {
        lappend found {*}[get_fanin -to [$object sources] -startpoints_only -flat -trace_arcs enabled]
      }
    }
    if {[llength $found] == 0} {
      error "no register drives a generated clock"
    }
    return $found
  }

  # The net at the top of the buffer tree above a clock pin, where a mux,
  # gate or port drives it
  proc tree_root {pin roots_name} {
    upvar $roots_name roots
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf $net
    if {[dict exists $roots $leaf]} {
      return [dict get $roots $leaf]
    }
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    dict set roots $leaf $net
    return $net
  }

  # Register clock pins of the three clocks by instance, or by pin for an
  # SRAM, with their clock, active edge and kind (flop, macro, divider). The divider sits on its own early branch by
  # design, so every register below the tree root of the registers that
  # drive the generated clocks counts as divider.
  proc registers {scene {side mid}} {
    variable clocks
    set roots {}
    set divider_roots {}
    foreach pin [divider_pins] {
      dict set divider_roots [tree_root $pin roots] 1
    }

    # path iterators read arrivals without bringing them up to date
    sta::worst_slack_cmd max

    set found {}
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock [get_clocks $clock] -clock_pins] {
          set instance [$pin instance]
          set name [get_full_name $instance]
          if {[dict exists $divider_roots [tree_root $pin roots]]} {
            set kind divider
          } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            set kind macro
            set name [get_full_name $pin]
          } else {
            set kind flop
          }
          if {[dict exists $found $name]} {
            error "register $name is clocked by [dict get $found $name clock] and $clock"
          }
          set time [arrival $pin $clock $edge $scene $side]
          if {$time eq ""} {
            error "no propagated $clock arrival at [get_full_name $pin]"
          }
          dict set found $name [dict create pin $pin clock $clock edge $edge kind $kind arrival $time]
        }
      }
    }

    set unclocked [expr {[llength [all_registers -clock_pins]] - [dict size $found]}]
    if {$unclocked != 0} {
      error "$unclocked register clock pins see none of $clocks"
    }
    return $found
  }

  # Crossing pairs as {launch capture}, found from the capture side: every
  # register endpoint of a path from one clock to another, and the launch
  # registers in its fanin. Counts of endpoints that are not flops go to
  # the variable named by others.
  proc crossing_pairs {registers scene others_name} {
    variable clocks
    upvar $others_name others
    set others {}
    set scene_args {}
    if {$scene ne ""} {
      set scene_args [list -scenes $scene]
    }

    set pairs {}
    foreach launch_clock $clocks {
      foreach capture_clock $clocks {
        if {$launch_clock eq $capture_clock} continue
        set ends [find_timing_paths -path_delay max -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
          -group_path_count 10000000 -endpoint_path_count 1 {*}$scene_args]
        foreach end $ends {
          set endpoint [$end pin]
          if {[$endpoint is_top_level_port]} continue
          if {[get_property $endpoint lib_pin_name] eq "SI"} {
            dict incr others "$launch_clock $capture_clock scan input"
            continue
          }
          set capture [get_full_name [$endpoint instance]]
          if {![dict exists $registers $capture]} {
            dict incr others "$launch_clock $capture_clock macro or clock gate"
            continue
          }
          if {[dict get $registers $capture kind] ne "flop"} {
            dict incr others "$launch_clock $capture_clock [dict get $registers $capture kind]"
            continue
          }
          foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
            if {[$start is_top_level_port]} continue
            set launch [get_full_name $start]
            if {![dict exists $registers $launch]} {
              set launch [get_full_name [$start instance]]
            }
            if {![dict exists $registers $launch]} continue
            if {[dict get $registers $launch clock] ne $launch_clock} continue
            if {[dict get $registers $launch kind] ne "flop"} {
              dict incr others "$launch_clock $capture_clock launch [dict get $registers $launch kind]"
              continue
            }
            dict set pairs [list $launch $capture] 1
          }
        }
      }
    }
    return [dict keys $pairs]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Kit Liberty of one corner, every threshold voltage, with the SRAM views
  proc read_corner {corner} {
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
    # the releases that the platform's corner lists name
    set files {}
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      foreach threshold {LVT RVT SLVT} {
        set file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_${release}.lib*]
        if {[llength $file] != 1} {
          error "no single $family $threshold $corner Liberty file in $platform/lib/NLDM"
        }
        lappend files {*}$file
      }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
      lappend files $platform/lib/NLDM/$macro.lib
    }
    sta::suppress_msg 1212
    foreach file $files {
      read_liberty $file
    }
    return $platform
  }

  proc main {} {
    variable clocks
    variable limit
    variable insertion
    variable insertion_tolerance
    set started [clock seconds]

    # inputs
    if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
      error "DATABASE is not set"
    }
    set database $::env(DATABASE)
    set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
    set report_dir [expr {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne "" ? $::env(REPORT_DIR) : "build/clock_skew/report"}]
    foreach file [list $database $sdc {*}$spef] {
      if {![file readable $file]} {
        error "cannot read $file"
      }
    }
    if {$corner ni {SS FF}} {
      error "CORNER must be SS or FF, not $corner"
    }
    file mkdir $report_dir

    read_db $database
    set platform [read_corner $corner]

    # constraints with propagated clocks
    set ::clock_tree_built 1
    read_sdc $sdc

    # parasitics
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$spef ne ""} {
      read_spef $spef
      set parasitics "SPEF $spef"
    } elseif {$routed} {
      # extract_parasitics alone leaves the timer without wires; it reads
      # them from the SPEF that it writes
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $report_dir/extracted.spef
      read_spef $report_dir/extracted.spef
      set parasitics "extracted from the routing"
    } else {
      source $platform/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      set parasitics "placement estimate, clock wires on M5"
    }

    # every routed clock net must have its wires in the timer
    if {$routed} {
      set bare {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        if {[[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max] <= 0.0} {
          lappend bare [$net getName]
        }
      }
      if {[llength $bare] > 0} {
        error "[llength $bare] routed clock nets without wire parasitics, first [lindex $bare 0]"
      }
    }

    set registers [registers ""]
    set pairs [crossing_pairs $registers "" others]

    set lines {}
    lappend lines "database   $database"
    lappend lines "corner     $corner, parasitics $parasitics"
    lappend lines "arrival    mid-way between early and late, ps from the clk_800 pin"
    lappend lines ""

    # domains
    set failed {}
    set reached {}
    lappend lines [format "%-8s %-7s %6s %8s %8s %8s %6s %9s" domain kind count mean min max skew "max dev"]
    foreach clock $clocks {
      foreach kind {flop macro divider} {
        set times {}
        dict for {name register} $registers {
          if {[dict get $register clock] eq $clock && [dict get $register kind] eq $kind} {
            lappend times [dict get $register arrival]
          }
        }
        if {[llength $times] == 0} continue
        set average [mean $times]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set deviation [expr {max($high - $average, $average - $low)}]
        lappend lines [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %6.1f %9.1f" $clock $kind [llength $times] $average $low $high [expr {$high - $low}] $deviation]
        if {$kind eq "flop"} {
          dict set reached $clock 1
          if {$high - $low > $limit} {
            lappend failed "$clock skew [format %.1f [expr {$high - $low}]] ps over $limit"
          }
          set target [dict get $insertion $clock]
          if {abs($average - $target) > $insertion_tolerance} {
            lappend failed "$clock mean insertion [format %.1f $average] ps, target $target +/- $insertion_tolerance"
          }
        }
      }
      if {![dict exists $reached $clock]} {
        error "$clock reaches no flop"
      }
    }
    lappend lines ""

    # crossing pairs
    set rows {}
    foreach pair $pairs {
      lassign $pair launch capture
      set launch_time [dict get $registers $launch arrival]
      set capture_time [dict get $registers $capture arrival]
      lappend rows [list [expr {$capture_time - $launch_time}] $launch_time $capture_time \
        [dict get $registers $launch clock] [dict get $registers $capture clock] $launch $capture]
    }
    set rows [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]]

    lappend lines "capture minus launch arrival over crossing flop pairs"
    lappend lines [format "%-8s %-8s %7s %7s %7s %8s %8s %8s" launch capture pairs launch capture "min" "max" "mean"]
    foreach launch_clock $clocks {
      foreach capture_clock $clocks {
        if {$launch_clock eq $capture_clock} continue
        set differences {}
        set launches {}
        set captures {}
        foreach row $rows {
          lassign $row size difference - - row_launch row_capture launch capture
          if {$row_launch ne $launch_clock || $row_capture ne $capture_clock} continue
          lappend differences $difference
          dict set launches $launch 1
          dict set captures $capture 1
        }
        if {[llength $differences] == 0} {
          lappend lines [format "%-8s %-8s %7d" $launch_clock $capture_clock 0]
          continue
        }
        lappend lines [format "%-8s %-8s %7d %7d %7d %8.1f %8.1f %8.1f" $launch_clock $capture_clock [llength $differences] \
          [dict size $launches] [dict size $captures] [tcl::mathfunc::min {*}$differences] \
          [tcl::mathfunc::max {*}$differences] [mean $differences]]
      }
    }
    if {[llength $rows] == 0} {
      error "no crossing flop pair found"
    }
    dict for {key count} $others {
      lappend lines "not a flop pair: $count $key endpoints"
    }
    lappend lines ""

    set over 0
    foreach row $rows {
      if {[lindex $row 0] > $limit} {
        incr over
      }
    }
    if {$over > 0} {
      lappend failed "$over crossing pairs over $limit ps"
    }

    lappend lines "worst crossing pairs"
    lappend lines [format "%8s %8s %8s  %-8s %-8s %s" difference launch capture from to "launch -> capture"]
    foreach row [lrange $rows 0 19] {
      lassign $row size difference launch_time capture_time launch_clock capture_clock launch capture
      lappend lines [format "%8.1f %8.1f %8.1f  %-8s %-8s %s -> %s" $difference $launch_time $capture_time $launch_clock $capture_clock $launch $capture]
    }
    lappend lines ""

    # full pair list
    set table [open $report_dir/crossing_pairs.tsv w]
    puts $table "# scripts/clock_skew.tcl, $database, $corner"
    puts $table [join {difference launch_arrival capture_arrival launch_clock capture_clock launch capture} "\t"]
    foreach row $rows {
      lassign $row size difference launch_time capture_time launch_clock capture_clock launch capture
      puts $table [join [list [format %.1f $difference] [format %.1f $launch_time] [format %.1f $capture_time] \
        $launch_clock $capture_clock $launch $capture] "\t"]
    }
    close $table

    foreach reason $failed {
      lappend lines "FAIL $reason"
    }
    if {[llength $failed] == 0} {
      lappend lines "PASS domain skew and [llength $rows] crossing pairs within $limit ps"
    }
    lappend lines "runtime [expr {[clock seconds] - $started}] s"

    set report [open $report_dir/clock_skew.rpt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    return [expr {[llength $failed] > 0}]
  }
}

if {![info exists ::clock_skew_procs_only]} {
  exit [clock_skew::main]
}
