# ECO on the routed database, in two steps of a session each
# Inputs: ECO_STEP, ECO_INPUT (a routed database in RESULTS_DIR), ECO_OUTPUT
# and FLOW_SDC; the timing step also reads the extraction ECO_SPEF.
#   local   the local repairs of eco_local.tcl (far clock sinks, far tie
#           cells, unbuffered inputs), which need no timing
#   timing  useful skew (eco_skew.tcl), then design and timing repair, on
#           the extraction of the local step's database, scaled to each
#           corner as sign-off scales it
# Cells that a step leaves alone stay where they are, and only the nets of
# new, resized or moved cells are routed again. The local step comes first
# so that the timing step's extraction already holds its new and moved
# wires: read over an older extraction, they would be timed with the old
# wires' parasitics.
# ECO_ROUND (optional) marks a later round's reports and extraction apart
# from the first's; ECO_LOCAL_TCL (optional) is a level's own script for
# the local step, which may add nets to ::eco_rewire_nets, the nets whose
# wires are rebuilt although none of their cells moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::eco_rewire_nets {}
set round ""
if {[env_var_exists_and_non_empty ECO_ROUND]} {
  set round "_r$::env(ECO_ROUND)"
}
set ::eco_timing_report $::env(REPORTS_DIR)/eco_timing$round.rpt

# Sign-off scales the extracted capacitance by corner (C_UNIT of its SPEF).
set ::eco_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc eco_read_spef { spef } {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach scene [sta::scenes] {
    if {![dict exists $::eco_cap_scale $scene]} {
      utl::error FLW 930 "No capacitance scale for corner $scene."
    }
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT [dict get $::eco_cap_scale $scene] PF" scaled]} {
      utl::error FLW 931 "$spef has no *C_UNIT 1 PF line."
    }
    set corner_spef [file rootname $spef]_$scene.spef
    set out [open $corner_spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $scene $corner_spef
  }
}

# Placement estimates on every net and the extraction over them, so that
# nets that the repair creates get estimates
proc eco_parasitics { } {
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

proc eco_report { label } {
  set path $::eco_timing_report
  set out [open $path a]
  puts $out [format "%-8s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %8.3f ns, slew %d, capacitance %d" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
}

set step $::env(ECO_STEP)
if {$step ni {local timing}} {
  utl::error FLW 936 "ECO_STEP is '$step', not local or timing."
}
if {$step eq "timing"} {
  file delete $::eco_timing_report
  eco_read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  eco_report before
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_before_setup$round.rpt
}

# Cells and places before the repair
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

# Filler cells out, decap kept (both are CORE SPACER in this kit, so
# remove_fillers would take the decap too)
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 935 "ECO: $fillers filler cells removed."
global_route -start_incremental

if {$step eq "local"} {
  source $::env(COMMON_FLOW)/eco_local.tcl
  set inputs [eco_buffer_bare_inputs sg13g2_buf_4]
  set ties [eco_move_far_ties 100]
  set clocks [eco_split_far_clock_sinks 400 200 sg13g2_buf_8 sg13g2_buf_16]
  set ports [eco_buffer_far_clock_ports 400 sg13g2_buf_16]
  utl::info FLW 937 "ECO local: $inputs inputs buffered, $ties tie cells moved, $clocks far clock-sink groups buffered, $ports clock ports buffered."
  if {[env_var_exists_and_non_empty ECO_LOCAL_TCL]} {
    source $::env(ECO_LOCAL_TCL)
  }
} else {
  # The extraction covers only the nets it was made from, so every net
  # that the repair creates would be timed with its pins alone: on the
  # partition's third pass design repair's new fanout buffers drove
  # 0.24 pF unseen and the ECO ended 1.6 ns worse than it began, hence
  # eco_parasitics.
  eco_parasitics

  # Registers that miss at their inputs with time to spare at their
  # outputs are clocked later (eco_skew.tcl), ahead of the repair.
  source $::env(COMMON_FLOW)/eco_skew.tcl
  set skewed [eco_useful_skew $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_RESERVE) \
    $::env(ECO_SKEW_LEVELS) $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_STEP)]
  utl::info FLW 938 "ECO timing: $skewed useful-skew buffers inserted."
  if {$skewed > 0} {
    eco_report skew
  }

  # Memories' clock points from their own read and write slack
  # (eco_memory.tcl), on the top only: the partition's memories keep the
  # tree builder's clock.
  if {[env_var_exists_and_non_empty ECO_MEMORY_PATTERN]} {
    source $::env(COMMON_FLOW)/eco_memory.tcl
    set memories [eco_balance_memory_clocks $::env(ECO_MEMORY_PATTERN) 300 8 $::env(ECO_SKEW_MARGIN) 0.05 \
      $::env(ECO_SKEW_LEVELS) $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_STEP)]
    utl::info FLW 939 "ECO timing: $memories memory clocks shifted."
    eco_report memories
    # The kit memories' output pins allow 64 fF: a pin over 58 fF (nine
    # tenths) gets a buffer, which leaves room for the ECO's own routing.
    set outputs [eco_buffer_memory_outputs $::env(ECO_MEMORY_PATTERN) 0.058 sg13g2_buf_4]
    utl::info FLW 968 "ECO timing: $outputs memory output pins buffered."
  }

  # Ports that each sign-off mode holds constant by case analysis (the
  # flow's constraints hold them as the functional mode does) carry nets
  # that design repair passes over as constant, while sign-off checks their
  # slew and capacitance in every mode: the top's test_mode net reached
  # 4.75 ns of slew and a gate behind it 12.7 ns at its fourth global
  # route. Design repair runs with their case analysis lifted.
  set held {}
  if {[env_var_exists_and_non_empty ECO_HELD_PORTS]} {
    foreach port [get_ports $::env(ECO_HELD_PORTS)] {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend held [list $port $value]
        unset_case_analysis $port
      }
    }
  }
  # Buffer removal under incremental global routing stopped the third
  # pass's ECO with GRT-0703 (a removed buffer's pin left in the routing).
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_design_helper
  foreach entry $held {
    lassign $entry port value
    set_case_analysis $value $port
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
}

# Legalize with every untouched cell locked, so that only new, resized and
# moved cells move, then top up decap where the repair has diluted it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && $location_before($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set ::decap_only 1
source $::env(COMMON_FLOW)/insert_decap_spares.tcl
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 932 "Placement violations after the ECO: [check_placement -verbose]."

# Wires of every net on a new, resized or moved cell are rebuilt.
set touched_nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && $location_before($name) eq [$inst getLocation]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach name $::eco_rewire_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 969 "ECO: net $name to be rewired is not in the design."
  }
  dict set touched_nets $name $net
}
set destroyed 0
dict for {name net} $touched_nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 933 "ECO: $changed cells new, resized or moved; wires of $destroyed nets removed."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$round.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc$round.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas$round.log
if {![design_is_routed]} {
  utl::error FLW 934 "Nets are left unrouted after the ECO."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# insert_buffer numbers cell and net names from one counter, so a new net
# can take a new cell's name, which no Verilog netlist allows
source $::env(COMMON_FLOW)/unique_names.tcl
utl::info FLW 961 "ECO: [unique_net_names] nets renamed apart from cells."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

if {$step eq "timing"} {
  # The figures after the ECO, from an extraction of the written database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_after$round.spef
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_after$round.spef
  eco_report after
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_after_setup$round.rpt
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_after_hold$round.rpt
}
