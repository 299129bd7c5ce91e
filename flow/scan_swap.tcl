set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach {plain scan} $flop_masters {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }

        # until the chains are stitched each flop shifts its own output
        set output_net [[$flop findITerm QN] getNet]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block ${name}_scan]
            [$flop findITerm QN] connect $output_net
        }
        [$flop findITerm SI] connect $output_net
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
}
global_connect
puts "scan swap: $swapped flip-flops"
