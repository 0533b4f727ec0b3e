#!/bin/sh
# Trial synthesis of the framer, frame FIFO, output port, ring and BIST units alone,
# mapped to the slow corner, with a rough longest path from OpenROAD.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/back/synth
mkdir -p "$out"
platform=$FLOW_HOME/platforms/ihp-sg13g2
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lib=$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
sram_lef=$sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

for unit in framer frame_fifo out_port reg_ring mbist; do
    cat > "$out/$unit.ys" <<EOF
read_liberty -lib $sram_lib
read_liberty -lib $lib
read_verilog $root/rtl/$unit.v $root/rtl/sram_sp.v $root/rtl/sync_2ff.v
hierarchy -top $unit
synth -top $unit -flatten
dfflibmap -liberty $lib
abc -liberty $lib -D 8474
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out/$unit.stat stat -liberty $lib
write_verilog -noattr $out/$unit.v
EOF
    yosys -q -l "$out/$unit.yosys.log" "$out/$unit.ys"

    # High-fanout enables are buffered first, as the flow will do
    period=8.474
    if [ "$unit" = out_port ]; then
        period=33.9
    fi
    cat > "$out/$unit.sta.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_liberty $lib
read_liberty $sram_lib
read_verilog $out/$unit.v
link_design $unit
create_clock -name clk -period $period [get_ports -regexp {clk|clk_core}]
if {[llength [get_ports -quiet clk_ring]]} {
    create_clock -name clk_ring -period 100 [get_ports clk_ring]
    set_clock_groups -asynchronous -group clk -group clk_ring
}
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports -regexp {clk|clk_core|clk_ring}]]
set_output_delay 0 -clock clk [all_outputs]
set_wire_rc -signal -resistance 0.0001 -capacitance 0.0001
set_wire_rc -clock -resistance 0.0001 -capacitance 0.0001
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -skip_last_gasp
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout}
EOF
    openroad -exit "$out/$unit.sta.tcl" > "$out/$unit.sta.log" 2>&1
done
