# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
# Synthesis may rename the net, so it is taken as the one that drives the test inputs of the clock gates and
# is not a port. Where several do, the one named after the test guard's output wins, and then the one whose
# driver reads the scan_en port. The divider's gate takes test_mode on its test input, and synthesis may give
# that a net of its own.
set enable_loads {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
        dict incr enable_loads $net
    }
}
set enable_net {}
dict for {net loads} $enable_loads {
    if {[string match "*$::env(SCAN_ENABLE_NET)" [$net getName]]} {
        set enable_net $net
    }
}
set scan_port_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq ""} {
    dict for {net loads} $enable_loads {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $scan_port_net} {
                set enable_net $net
            }
        }
    }
}
if {$enable_net eq "" && [dict size $enable_loads] == 1} {
    set enable_net [lindex [dict keys $enable_loads] 0]
}
if {$enable_net eq ""} {
    error "scan_swap: no single scan enable among [dict size $enable_loads] nets on clock-gate test inputs"
}
puts "scan_swap: scan enable is [$enable_net getName], on [dict get $enable_loads $enable_net] clock gates"

# Swap each plain flip-flop for its scan twin
# DFFHQNxN and SDFHxN share the clock, data and QN pins, and only SE and SI are new. The asynchronous stages
# of the reset synchronizers and the test guard have no scan twin and are left alone.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set inst_name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $inst_name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    # Rebuild the instance under its own name
    # swapMaster refuses a master with more pins, so the connections are recorded and made again.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

puts "scan_swap: swapped $swapped flip-flops, kept $kept out of the chains"
if {$swapped == 0} {
    error "scan_swap: no flip-flop was swapped"
}
