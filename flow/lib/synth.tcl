# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to the ASAP7 slow corner
# ----------------------------------------------------------------------------

yosys -import

set block  $::env(BLOCK)
set output $::env(OUTPUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# Liberty views
set dont_use [read_cell_list flow/cells/dont_use.txt]
set liberty_args {}
foreach vt $synth_vts {
    foreach file [kit_libs SS $vt] { lappend liberty_args -liberty $file }
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# ABC takes the hold buffers (HB*) for ordinary buffers on long nets, where
# they are slow. They stay approved for hold repair.
lappend dont_use_args -dont_use {HB*}

foreach vt $synth_vts {
    foreach file [kit_libs SS $vt] { read_liberty -lib -overwrite $file }
}
read_liberty -lib -overwrite $fakeram_lib

# Design
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design
foreach module $blackboxes {
    blackbox $module
}
hierarchy -check -top $design

# Assertions in the RTL are for simulation
chformal -remove

# Generic synthesis
# The kit's full-adder map is left out and synth runs no ABC of its own, so
# the adders keep the carry structure of the extra map.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $extra_map -run :fine
synth -top $design -flatten -noabc -extra-map $extra_map -run fine:check
opt -purge

# Register names
# Flops are named after the nets they drive, so that the netlist's
# registers carry the RTL's names for equivalence and for the scan flow.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Flops, LVT only
dfflibmap -liberty [kit_lib SS L SEQ] {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $output/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $synth_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# The rename above gives a register that drives one bit of a multi-bit
# output port the bit's name (ring_out_data[0]): the port is one wire, so
# no wire of that name stops it. The SPEF then has a net and an instance of
# one name, and the timer reads the net's nodes (ring_out_data[0]:10) as
# pins of that instance. Such registers take the suffix _reg before the
# index (ring_out_data_reg[0]).
proc listed {selection file} {
    tee -q -o $file select -list $selection
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> name]} { lappend names $name }
    }
    close $handle
    return $names
}
set output_ports {}
foreach name [listed o:* $output/output_ports.txt] { dict set output_ports $name 1 }
set wires {}
foreach name [listed w:* $output/wires.txt] { dict set wires $name 1 }
set renamed 0
yosys cd $design
foreach cell [listed c:* $output/cells.txt] {
    if {[regexp {^(.*)(\[[0-9]+\])$} $cell -> base index] && [dict exists $output_ports $base]} {
        if {[dict exists $wires $cell] || [dict exists $wires ${base}_reg$index]} {
            error "synth: cannot rename register $cell: a wire has its name or its new name"
        }
        yosys rename $cell ${base}_reg$index
        incr renamed
    }
}
yosys cd ..
puts "synth: $renamed registers renamed apart from their output ports"

# Reports and netlist
tee -o $output/synth_check.txt check -mapped -assert
tee -o $output/synth_stat.txt stat {*}$liberty_args -liberty $fakeram_lib
write_verilog -noattr -noexpr -nohex -nodec $output/synth.v
