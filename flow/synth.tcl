# Synthesis for one kit (KIT = IHP or SKY130), run as: yosys -c flow/synth.tcl
yosys -import

proc setting {name} {
    return $::env($::env(KIT)_$name)
}

set top diopside
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Kit cells and SRAM as black boxes
set cell_lib [setting SYNTH_LIB]
set macro_lib [setting SYNTH_MACRO_LIB]
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
read_liberty -lib -overwrite -setattr liberty_cell $macro_lib

set dont_use {}
foreach cell [setting DONT_USE] {
    lappend dont_use -dont_use $cell
}

# RTL from the file list
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_file
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $top

# Coarse and fine generic synthesis with the hierarchy kept. State registers keep
# the RTL's encoding, so the netlist compares register by register with the RTL.
synth -top $top -nofsm -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(SYNTH_ADDER_MAP)
opt_clean -purge

# Flip-flops named after the register bit they hold
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
select -assert-none {t:$_DLATCH*} {t:$_SR_*}

# Mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [setting ABC_DRIVER]"
puts $constraint "set_load [setting ABC_LOAD_FF]"
close $constraint
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $constraint_file -D [setting ABC_PERIOD_PS]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[setting TIE_HIGH] -locell {*}[setting TIE_LOW]

# Cells per unit, before the hierarchy goes
hierarchy -top $top
tee -q -o $report_dir/synth_stat.json stat -json -top $top -liberty $cell_lib -liberty $macro_lib
tee -o $report_dir/synth_stat.txt stat -top $top -liberty $cell_lib -liberty $macro_lib

# Flat netlist
flatten
opt_clean -purge
splitnets
insbuf -buf {*}[setting PASS_BUFFER]
hilomap -singleton -hicell {*}[setting TIE_HIGH] -locell {*}[setting TIE_LOW]
opt_clean -purge

# Every cell must come from the kit
tee -o $report_dir/synth_check.txt check -mapped
select -assert-none {t:$*}
tee -o $report_dir/synth_flat.txt stat -liberty $cell_lib -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
