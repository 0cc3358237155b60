if {[catch {

# LAYOUT LISTING
# Every instance with its master, its power net and its pins, and every port with its net
if {$::env(POWER_TASK) eq "layout"} {
    read_db $::env(POWER_ODB)
    set block [ord::get_db_block]
    set out [open $::env(POWER_LISTING) w]
    foreach term [$block getBTerms] {
        set net [$term getNet]
        puts $out "PORT\t[$term getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    foreach inst [$block getInsts] {
        set power -
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                if {$net ne "NULL"} { set power [$net getName] }
                continue
            }
            if {$type eq "GROUND" || $net eq "NULL"} continue
            lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
        }
        puts $out "INST\t[$inst getName]\t[[$inst getMaster] getName]\t$power\t[join $pins " "]"
    }
    close $out
    exit 0
}

# POWER FROM A VCD WINDOW
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Port loads and driving cells of the final SDC, which is written in the library's units (fF)
set sdc [open $::env(POWER_SDC)]
set ports [open $::env(POWER_OUTPUT).ports.sdc w]
while {[gets $sdc line] >= 0} {
    if {[regexp {^(set_load|set_driving_cell) } $line]} { puts $ports $line }
}
close $sdc
close $ports
source $::env(POWER_OUTPUT).ports.sdc

# Net activity of the window, set on every pin of the net
source $::env(POWER_ACTIVITY)
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {[info exists ::activity($net)]} { sta::set_power_pin_activity $pin {*}$::activity($net) }
    }
}

set table [open $::env(POWER_OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
set active 0
# The tiles are measured on their own netlist, so the block leaves their models out.
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set cell [get_property $inst ref_name]
    if {$cell in $::env(POWER_SKIP_CELLS)} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set pin_activity [get_property $pin activity]
        dict incr origins [lindex $pin_activity 2]
        if {[lindex $pin_activity 0] > 0} { incr active }
    }
}
close $table
set summary [open $::env(POWER_OUTPUT).pins w]
dict for {origin count} $origins { puts $summary "origin\t$origin\t$count" }
puts $summary "active\t$active"
close $summary

} problem]} { puts "Error: $problem"; exit 1 }
puts "POWER TABLE TCL DONE"
