source [file join [file dirname [info script]] load.tcl]

# SCAN ENABLE
set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, which also has only QN, so the
# function is unchanged. Synchronizer stages keep their plain flop and stay out of the chains.
# Until the chains are stitched, each scan input takes the flop's own QN, so that it is a timed
# endpoint like any other.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} continue
    if {[string match $synchronizer_pattern $name]} {
        incr kept
        continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        error "scan: no scan flop $twin for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $master $name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan"]
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    [$scan_flop findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match $synchronizer_pattern [$inst getName]]} {
        error "scan: [$inst getName] is no scan flop and no synchronizer stage"
    }
}

global_connect
check_supplies $block
read_constraints $::env(SDC)
check_constrained
write_stage
