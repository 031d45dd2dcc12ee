set level $::env(LEVEL)
set out build/$level
source flow/$level/setup.tcl
file mkdir $out

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/kit/lib
# ABC refuses a first library with only buffers and inverters, so SIMPLE is read first.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib]
set seq_lib $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

foreach lib [concat $cell_libs [list $seq_lib]] {
  yosys read_liberty -lib $lib
}
foreach macro $macros {
  yosys read_liberty -lib $kit/lib/NLDM/$macro.lib
}

# The platform's usual exclusions, plus DFFHQx4, which has no scan twin, and the larger DFFHQN sizes so
# that every register lands on DFFHQNx1 for the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set rtl_files [list rtl/common/ltm_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
foreach dir $rtl_dirs {
  lappend rtl_files {*}[lsort [glob $dir/*.sv]]
}
set blackbox_args {}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
yosys read_slang --keep-hierarchy --ignore-assertions --top $design {*}$blackbox_args {*}$rtl_files
yosys hierarchy -check -top $design

# The compressor trees take zero rows where the partial products are shifted. Across a kept module
# boundary those zeros stay a tie net of a thousand loads (3 ns of slew in r17), so the trees are
# flattened into their parents, where the constants fold away.
yosys setattr -mod -set keep_hierarchy 1 *
yosys setattr -mod -unset keep_hierarchy ltm_lane_compress*
yosys flatten
yosys setattr -mod -unset keep_hierarchy *

# The frontend copies a black box's own parameters onto its instances. The hardened partitions take no
# parameters, so they are removed to keep the instances plain for the physical flow.
foreach module $blackboxes {
  yosys tee -q -o $out/blackbox.il dump t:$module
  set dump_file [open $out/blackbox.il]
  set dump [read $dump_file]
  close $dump_file
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    yosys setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# The fine stage is written out so that the opt after techmap runs with -keepdc. Without it, opt_merge
# joins registers that share a D input (width_last[2:0] with owned_last[2:0], say), and the RTL comparison
# finds no partner for the one it dropped and proves none of the registers that it feeds.
yosys synth -top $design -noabc -run begin:fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast -keepdc
yosys synth -top $design -noabc -run check
yosys opt_clean -purge

# Name every register after its output so that equivalence and scan reports keep the RTL's names.
yosys splitnets
yosys rename -wire t:*DFF*

# REGISTERS
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

# COMBINATIONAL MAPPING
# The default ABC script turns the prefix adders back into ripple chains (-568 ps on the grid's 36-bit
# accumulate). Repeated SOP balancing keeps them shallow, for about 13% more cells.
# The target leaves about 180 ps of the period for clock-to-output, setup, uncertainty and derate.
set abc_delay [expr {$clock_period - 180}]
set script [open $out/abc.script w]
puts $script "&get -n\n&st\n&dch\n&nf -D $abc_delay"
for {set round 0} {$round < 3} {incr round} {
  puts $script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $abc_delay"
}
puts $script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D $abc_delay\ndnsize -c -D $abc_delay"
close $script

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
yosys abc -script $out/abc.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# CLEANUP
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert -mapped

# OUTPUT
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
yosys tee -q -o $out/synth_stat.txt stat -top $design -liberty $seq_lib {*}$liberty_args

# CELL COUNT
yosys flatten
yosys tee -q -o $out/synth_stat.json stat -json -liberty $seq_lib {*}$liberty_args

set json_file [open $out/synth_stat.json]
set json [read $json_file]
close $json_file
regexp {"num_cells_by_type": \{([^\}]*)\}} $json -> by_type
set totals [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
foreach {- type count} [regexp -all -inline {"([^"]+)": +(\d+)} $by_type] {
  dict incr totals cells $count
  switch -glob $type {
    BUF*    { dict incr totals buffers $count }
    INV*    { dict incr totals inverters $count }
    TIE*    { dict incr totals ties $count }
    DFF*    { dict incr totals flops $count }
    ICG*    { dict incr totals clock_gates $count }
    fake*   { dict incr totals macros $count }
  }
}
regexp {"area": +([0-9.]+)} $json -> area
set summary [open $out/synth_cells.txt w]
dict for {name count} $totals {
  puts $summary [format "%-12s %8d" $name $count]
}
puts $summary [format "%-12s %8d" logic_cells [expr {[dict get $totals cells] - [dict get $totals buffers] - [dict get $totals ties] - [dict get $totals macros]}]]
puts $summary [format "%-12s %8.1f" area_um2 $area]
close $summary
