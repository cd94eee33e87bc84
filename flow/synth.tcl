yosys -import
source flow/config.tcl

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

# LIBRARIES
# Every flavour and the macros are read as black boxes, so that the kit
# cells in the clock controllers and the SRAM wrappers resolve. Only the
# LVT view at SS is used for mapping.
set box_libs [concat [liberty_files $synth_corner $vt_flavours] [macro_liberty_files]]
foreach lib $box_libs {
    read_liberty -lib -overwrite $lib
}
set map_libs [liberty_files $synth_corner $synth_flavour]
set seq_lib [lindex [lsearch -all -inline $map_libs *SEQ*] 0]

set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# RTL
# Each unit keeps its own module through mapping, so that its cells carry
# the unit's instance name after the last flatten. Wrappers, queues' FIFOs
# and synchronizers are flattened into the unit that holds them.
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    set base $module
    regexp {^\$paramod\\([^\\]+)} $module -> base
    if {$base in $synth_units} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# GENERIC SYNTHESIS
# Indexed reads of the slot arrays (slot_tags[72*dq_slot +: 72]) become a
# decoded select with an AND-OR, not a tree of 2:1 muxes. The kit has no
# mux cell, and ABC rebuilds the tree as a decoded select only when the
# same index is also decoded elsewhere in the unit, so the CAM's drain
# read cost 1,500 cells more once its drain decode moved to a register.
synth -top $top -flatten -noabc -run begin:fine
bmuxmap -pmux
synth -top $top -flatten -noabc -run fine:
opt_clean -purge

# CLOCK GATES
# The test enable is tied low here and joined to scan_en when the chains
# are stitched. Enables of fewer flops stay as muxes, which also keeps the
# clock controllers' own flops off any gate.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# REGISTER NAMES
# splitnets creates the new wires in an order that changes from run to run
# of one input, and ABC's mapping follows that order. Writing the design
# sorted puts every module in name order in place.
splitnets
write_rtlil -sort /dev/null
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
set constraints $report_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load $synth_load"
close $file
abc -D $synth_period -constr $constraints {*}$liberty_args {*}$dont_use_args

# CELLS PER UNIT
set stat_libs {}
foreach lib $box_libs {
    lappend stat_libs -liberty $lib
}
tee -o $report_dir/$top.units.rpt stat {*}$stat_libs -top $top -hierarchy

# FLATTEN
yosys rename -enumerate -pattern cell_%_ A:keep_hierarchy
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# CLEAN UP
setundef -zero
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# REPORTS
tee -o $report_dir/$top.check.rpt check -assert -mapped
tee -o $report_dir/$top.stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $netlist
