#!/usr/bin/env bash
# Trial synthesis and timing of slice_decoder_core alone, at the slow corner.
# yosys maps the core with abc at 8.4 ns; OpenROAD buffers and sizes it with
# no wires (1 ns of extra uncertainty as a stand-in for them), then reports
# the cell count, the area and the worst path of each loop stage at 8.4 ns
# with the real 250 ps. The figures are estimates until the partition is placed.
set -euo pipefail

REPOSITORY=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$REPOSITORY/build/slice_core/synth
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
mkdir -p "$OUT"

SOURCES="$REPOSITORY/rtl/common/napoli_clock_gate.sv"
for file in "$REPOSITORY"/rtl/slice/slice_*.sv; do
  case $(basename "$file" .sv) in
    slice_reader|slice_chunk_input|slice_item_queue|slice_param_regs) ;;
    *) SOURCES="$SOURCES $file" ;;
  esac
done

yosys -q -l "$OUT/synth.log" -p "
read_liberty -lib $LIB
read_slang --top slice_decoder_core $SOURCES
synth -top slice_decoder_core -flatten
dfflibmap -liberty $LIB
abc -D 8400 -liberty $LIB
opt_clean
autoname
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
splitnets -ports
opt_clean
stat -liberty $LIB
write_verilog -noattr $OUT/slice_decoder_core.v
"
grep -E "^ +[0-9]+ +[0-9.E+]+ cells$|Chip area" "$OUT/synth.log" | tail -2

cat > "$OUT/timing.tcl" <<TCL
read_lef $LEF/sg13g2_tech.lef
read_lef $LEF/sg13g2_stdcell.lef
read_liberty $LIB
read_verilog $OUT/slice_decoder_core.v
link_design slice_decoder_core
create_clock -name clk_core -period 8.4 [get_ports clk]
set_input_delay 1.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.01 [all_outputs]
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_clock_uncertainty 1.25 [get_clocks clk_core]
repair_design
repair_timing -setup -setup_margin 0
set_clock_uncertainty 0.25 [get_clocks clk_core]
report_design_area
foreach stage {u_parser.group_bits* u_neighbours.cb_second* u_history.second_threshold*
               u_rate_control.rate_range* u_predictor.luma_predicted* u_rate_control.cb_predicted*
               u_history.entry* u_demux.luma_top*} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins \$stage/D]] 0]
  set cells 0
  foreach point [get_property \$path points] {
    if {[get_property [get_property \$point pin] direction] == "output"} {
      incr cells
    }
  }
  puts [format "%-30s slack %5.2f ns, %2d cells, from %s" \$stage [get_property \$path slack] \$cells \
          [get_full_name [get_property \$path startpoint]]]
}
report_checks -path_delay max -digits 2
TCL
openroad -no_splash -exit "$OUT/timing.tcl" > "$OUT/timing.log" 2>&1
grep -E "Design area|slack .* cells" "$OUT/timing.log"
