source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flops have extra pins, so each flop is rebuilt under its own name rather than swapped in place.
set swapped 0
foreach {inst twin} [scan_candidates $block] {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan: $swapped flops replaced by scan flops, scan inputs left open until the chains are stitched"

# The clock gates that synthesis infers come with their test enable tied low. In shift mode their
# flops must see every clock edge, so the test enable moves to test_mode, as on the gates of the RTL.
set test_mode [[$block findBTerm test_mode] getNet]
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $test_mode} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        $enable disconnect
        $enable connect $test_mode
        incr rewired
    }
}

# Tie cells left without a load go, except the revision ties, whose open one is kept for a metal change.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]] || [string match *u_metal_revision* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

puts "scan: $rewired inferred clock gates take test_mode as their test enable, $removed tie cells removed"
