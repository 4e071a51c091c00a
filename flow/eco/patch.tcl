source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/eco/common.tcl
source $::env(ECO_PATCH_DATA)

read_eco_start
set block [ord::get_db_block]
set db [ord::get_db]

# the start's cells, which no later step may move
remove_fillers
set start_cells [lmap inst [$block getInsts] { $inst getName }]
set start_nets [lmap net [$block getNets] { $net getName }]
write_list $build_dir/patch/start_cells.txt $start_cells
write_list $build_dir/patch/start_nets.txt $start_nets
flow_note "eco: [llength $start_cells] cells in the start without fill"

global_route -start_incremental

# existing nets at the cones' leaves: register and macro outputs, a clock leaf of a register of the same kind on the same
# clock (replaced by the nearest one's once the cells are placed), and ports, taken behind their input buffer so that the
# port keeps a single load
set nets {}
foreach leaf $patch_leaves {
    lassign $leaf key kind reference pin
    if {$kind eq "port"} {
        dict set nets $key [port_reader_net $reference]
        continue
    }
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
        error "eco: the start has no cell $reference"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $reference/$pin has no net in the start"
    }
    dict set nets $key [$iterm getNet]
}

# setup slack of the start at the drivers of the leaves, for the isolation of new loads below
set leaf_slack {}
foreach leaf $patch_leaves {
    lassign $leaf key kind reference pin
    if {$kind eq "inst"} {
        dict set leaf_slack $key [get_property [get_pins $reference/$pin] slack_max]
    }
}

# the old cones of the changed registers, swept once their registers read the new ones
set old_cone {}
foreach name $patch_changed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the start has no register $name"
    }
    lappend old_cone {*}[fanin_cells [[$inst findITerm D] getNet]]
}
set old_cone [lsort -unique $old_cone]
flow_note "eco: [llength $patch_changed_registers] changed registers, [llength $old_cone] cells in their old cones"

# new cells; flip-flops go in as the scan flip-flop of the same size and threshold voltage, as the flow swaps them
set added {}
foreach cell $patch_cells {
    lassign $cell name master
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: a cell named $name is already in the start"
    }
    lappend added [odb::dbInst_create $block [$db findMaster $master] [string map {\[ \\[ \] \\]} $name]]
}

# the patched netlist's connections
set touched {}
foreach connection $patch_pins {
    lassign $connection name pin key
    if {![dict exists $nets $key]} {
        set net [odb::dbNet_create $block $key]
        if {$net eq "NULL"} {
            error "eco: a net named $key is already in the start"
        }
        dict set nets $key $net
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [dict get $nets $key]
}
dict for {key net} $nets {
    lappend touched [$net getName]
}

# each new cell starts at the mean of what it connects to, new cells included, and is then legalized with every start
# cell locked
place_at_neighbours $added 30

# new loads on start nets with less setup slack than this (ps) go behind a buffer beside the driver: on the core reset
# synchronizer's net, read directly, they cost its path to m3_axi_rready 57 ps
set isolate_slack 100
set isolated 0
dict for {key slack} $leaf_slack {
    if {$slack < $isolate_slack} {
        set buffer [isolate_new_loads [dict get $nets $key] [lmap inst $added { $inst getName }] BUFx2_ASAP7_75t_SL eco_isolate_$isolated]
        if {$buffer ne ""} {
            lappend added $buffer
            lappend touched [[[$buffer findITerm Y] getNet] getName]
            incr isolated
        }
    }
}
flow_note "eco: new loads of $isolated start nets with less than $isolate_slack ps of setup slack behind a buffer"

# new clock gates drive their sinks through leaf buffers, as the start's gates do
set start_gates [lmap name $start_cells { expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]} }]
foreach inst $added {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set leaves [copy_gate_leaves $inst $start_gates]
        lappend added {*}$leaves
        foreach leaf $leaves {
            lappend touched [[[$leaf findITerm Y] getNet] getName]
        }
    }
}
legalize_new_cells $start_cells

# each new register and clock gate on the clock leaf of the nearest start register or gate of its kind on its clock, so
# that every leaf takes a pin or two and a short wire: on one leaf shared by all of them, clock arrival moved by 10 ps at
# 173 start registers (review finding E-3)
foreach {key candidates} $patch_clock_candidates {
    set connection [lsearch -inline -exact -index 2 $patch_pins $key]
    set inst [$block findInst [lindex $connection 0]]
    set iterm [$inst findITerm CLK]
    set net [nearest_pin_net $inst CLK $candidates]
    if {$net ne [$iterm getNet]} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
    }
    lappend touched [$net getName]
}

# start signals read on their nearest branch
set leaf_nets [lmap key [dict keys $nets] { expr {[lsearch -exact -index 0 $patch_leaves $key] >= 0 ? [dict get $nets $key] : [continue]} }]
lappend touched {*}[attach_to_nearest_branch $leaf_nets [lmap inst $added { $inst getName }]]

# scan: the enable from the nearest flip-flop's branch, and the new flip-flops into the chain nearest them
# spare flip-flops hold their scan enable tied low, so they are no source of it
set enable_cells [lmap name $start_cells { expr {[regexp {^(SDFH|ICG)} [[[$block findInst $name] getMaster] getName]] && ![string match spare_* $name] ? $name : [continue]} }]
set flops [lmap inst $added { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $added {
    foreach pin {SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [nearest_pin_net $inst $pin $enable_cells]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend touched [$net getName]
    }
}
lappend touched {*}[stitch_into_nearest_chain $flops $level_scan_first_chain $level_scan_chains]

# the old cones' cells that read nothing now
set removed [sweep_unloaded $old_cone]
write_list $build_dir/patch/removed_cells.txt $removed
flow_note "eco: [llength $added] cells added, [llength $removed] removed"

# nets whose pins changed: their wires go, and the incremental route takes them again
set touched [lsort -unique $touched]
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental
estimate_changed_nets $::env(ECO_START_SPEF) $start_nets $rerouted
report_stage patch

# repair on the global routes of the patch alone: start cells and the nets that the patch left alone are not touched
freeze_start $start_cells $start_nets
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $level_eco_setup_margin {*}$level_repair_options
repair_hold $eco_hold_margin $level_eco_setup_margin $level_repair_options
legalize_new_cells $start_cells
global_route -end_incremental
estimate_changed_nets $::env(ECO_START_SPEF) $start_nets $rerouted
report_stage repair

set start_names {}
foreach name $start_cells {
    dict set start_names $name 1
}
set added [lmap inst [$block getInsts] { expr {[dict exists $start_names [$inst getName]] ? [continue] : [$inst getName]} }]
write_list $build_dir/patch/added_cells.txt $added
write_list $build_dir/patch/touched_nets.txt $rerouted
flow_note "eco: [llength $added] cells added with the repair's, [llength $rerouted] nets routed again before it"
thaw_start
write_db $build_dir/patch/patch.odb
