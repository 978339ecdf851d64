yosys -import
source flow/setup.tcl

set out $flow_dir/synth
file mkdir $out
set clock_period_ps 1000

# LIBRARIES
set libraries [concat [cell_libraries SS $base_flavour] $macro_libraries]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# ELABORATION
read_slang --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Slang names each elaborated module after its instance path, so record
# which module sits where before flattening removes the modules.
set instances [open $out/$design.instances w]
foreach module [lsort [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> name path]} {
    puts $instances "$name $path"
  }
}
close $instances

# GENERIC SYNTHESIS
# These are the stock synth steps, run with -keepdc and without FSM
# extraction. Otherwise the passes merge the per-region reset copies and other
# registers with equal inputs, tie off registers that only ever load a
# constant, and recode the sequencer's state registers, so the netlist no
# longer matches the RTL register for register.
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $platform/../common/lcu_kogge_stone.v
opt -fast -keepdc
yosys rename -wire {t:$_*DFF*}
opt -purge -keepdc

# MAPPING
dfflibmap -liberty [lindex [cell_libraries SS $base_flavour] 3] {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $platform/../../scripts/abc_speed.script -D $clock_period_ps -constr $out/abc.constr \
    {*}[concat {*}[lmap file [cell_libraries SS $base_flavour] {list -liberty $file}]] {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out/check.rpt check
tee -o $out/area.rpt stat {*}[concat {*}[lmap file $libraries {list -liberty $file}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
