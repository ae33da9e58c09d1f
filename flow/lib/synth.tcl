# ============================================================================
# synth.tcl
# Yosys synthesis to ASAP7 cells at the slow corner
# ============================================================================

yosys -import
package require json

set block   $::env(BLOCK)
set run_dir $::env(RUN)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

set report [open $::env(DESIGN)]
set design  [json::json2dict [read $report]]
close $report
set top       [dict get $design top]
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# ----------------------------------------------------------------------------
# Cell views and sources
# ----------------------------------------------------------------------------

set liberty [concat [kit_liberty SS $vt_flavours] [macro_liberty $macro_cells]]
foreach file $liberty {
    read_liberty -lib $file
}

set overrides {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend overrides -G $setting
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions \
    --threads $::env(THREADS) {*}$overrides {*}[dict get $design files]
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Kept modules are mapped on their own and flattened only at the end, so
# their cells carry the instance path.
# read_slang makes one module per instance, named after the module first.
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Memories become flip-flops word by word before synthesis. Left to synth,
# memory_share merges a bank's write ports into wide ones and opt_mem_widen
# then names the flops for other bits (one run packed the requantizer's 40
# words of 32 bits into 10 of 128), so no register's name matched the RTL's.
yosys proc
opt_clean
memory -nowiden

synth -top $top -flatten -noabc {*}$synth_options
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops and logic mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# Registers are named after their output nets for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [kit_sequential_liberty SS $flop_flavour] {*}$dont_use
opt

set constraints $run_dir/abc.constr
set report [open $constraints w]
puts $report "set_driving_cell $abc_driver"
puts $report "set_load $abc_load_ff"
close $report

set liberty_args {}
foreach file [kit_liberty SS $abc_flavours] {
    lappend liberty_args -liberty $file
}
abc -D $period_ps -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

setattr -mod -unset keep_hierarchy
flatten
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$assign_buffer
opt_clean -purge
check -assert

set stat_args {}
foreach file $liberty {
    lappend stat_args -liberty $file
}
tee -o $run_dir/reports/1_synth_cells.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $run_dir/1_synth.v
