# Floorplan preparation

# Keep the clock gates' test-input net whole until the scan swap
# The floorplan's timing repair buffers that net, and in some netlists it left no copy that the scan swap
# recognizes as the scan enable, which then stopped the flow. The placement repairs buffer it afterwards.
set ::oce_enable_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getName] in $::oce_enable_nets} {
        continue
    }
    lappend ::oce_enable_nets [$net getName]
}
if {[llength $::oce_enable_nets] == 0} {
    error "floorplan_pre: no clock gate test input on an internal net"
}
foreach name $::oce_enable_nets {
    set_dont_touch [get_nets $name]
    puts "floorplan_pre: kept $name whole, on the test inputs of the clock gates"
}
