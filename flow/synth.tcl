# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set out_dir   $::env(LEVEL_DIR)
source flow/platform.tcl
source flow/$level/settings.tcl
file mkdir $out_dir/reports

set synth_libs [cell_libs slow $synth_vt_tags]
set macro_libs {}
dict for {name view} $macro_views {
  lappend macro_libs $lib_dir/[dict get $view lib]
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read cells, macros and RTL
# ----------------------------------------------------------------------------
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set rtl_files {}
foreach dir $rtl_dirs {
  lappend rtl_files {*}[lsort [glob -nocomplain $dir/*.sv $dir/*.v]]
}

set slang_args [list -D SYNTHESIS --top $design_name --keep-hierarchy --ignore-assertions]
foreach name $blackbox_modules {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design_name

# A hardened block is built once with its defaults; the netlist names it
# without parameters.
foreach name $blackbox_modules {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$name
  }
}

# ----------------------------------------------------------------------------
# Register bits as the RTL declares them
# ----------------------------------------------------------------------------
# A copy of the elaborated design, flattened, keeps only its registers, its
# memories (collected, so that each gives its entries and width) and the
# buffers that join the names of one signal; scripts/check_flop_names.py
# compares the netlist's flop names with it after synthesis.
design -save elaborated
flatten
memory_collect
select -set registers t:\$*ff t:\$*dff* t:\$*dlatch* t:\$mem t:\$mem_v2 t:\$buf
delete $design_name/t:* @registers %d
write_json $out_dir/reports/rtl_registers.json
design -load elaborated
design -delete elaborated

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Flattening keeps the hierarchical instance names, which the floorplan uses
# to find the plane stores. Yosys's synth script runs in its three parts, so
# that memories are collected without widening: memory_share would otherwise
# join the write ports of neighbouring entries into one wide word, and the
# flops of a 48-entry array of 16 bits would be named as three words of 256
# bits, which are not the RTL's registers. The coarse part is synth's own, in
# its order, with 'memory -nomap -nowiden' in place of 'memory -nomap'
# ('yosys proc': proc is also Tcl's), and without 'fsm': state machines keep
# the RTL's encoding, so that each state flop is a bit of the RTL's state
# register (re-encoded, the top's request machine had five flops for its
# three-bit state register, one of them named after the decoded output
# window_request).
synth -top $design_name -flatten -noabc -run :coarse
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
synth -top $design_name -flatten -noabc -run fine:
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Split the buses and name each flop after its register bit before mapping,
# so that scan stitching and reports see RTL names.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# No adder map: the stock FAx1/HAxp5 map was slower than ABC's own cones.
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

set flop_count  [llength [tee -q -s result.string select -list t:DFF* t:SDF* t:DLL* t:DHL*]]
set cell_count  [llength [tee -q -s result.string select -list t:*]]
set handle [open $out_dir/reports/synth_stat.txt a]
puts $handle "\nlevel $level cells $cell_count flops $flop_count"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
