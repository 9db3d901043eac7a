#!/usr/bin/env bash
# Quick top-level netlist for the CI's early constraint check, with the
# partitions as black boxes. The flow's own synthesis reads the partition's
# timing views, which CI does not build.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/napoli_dsc_early
mkdir -p "$out"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sources=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/slice/*.sv | tr "\n" " ")

cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $liberty
read_liberty -lib $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top napoli_dsc --ignore-assertions --blackboxed-module dsc_slice $sources
synth -top napoli_dsc -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty -D 8400
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge
stat
write_verilog -noattr -noexpr $out/synth.v
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
test -s "$out/synth.v"
