read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} { error "no net $::env(IR_NET)" }
set volts $::env(IR_SUPPLY_VOLTS)

# LAYER RESISTANCE
# The platform's RC table ends at M7. M8 and M9 get M7's sheet resistance, which is above the
# kit's extraction figures for them, so the drop errs high.
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# SUPPLY VOLTAGES
foreach supply [$block getNets] {
    switch [$supply getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
    }
}
if {[$net getSigType] eq "GROUND"} { set source_volts 0 } else { set source_volts $volts }

# BUMP SOURCES
# Each point must lie on a strap of the net, and its source is a square as wide as that strap.
set points [open $::env(IR_BUMPS)]
set sources [open sources.csv w]
set dbu [$block getDbUnitsPerMicron]
while {[gets $points line] >= 0} {
    lassign $line layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
            set width [expr {max($width, min([$box getDX], [$box getDY]))}]
        }
    }
    if {$width == 0} { error "bump point $layer ($x, $y) is on no $layer strap of [$net getName]" }
    puts $sources [format "%.4f,%.4f,%.4f,%s" $x $y [expr {double($width) / $dbu}] $source_volts]
}
close $points
close $sources

# INSTANCE POWER
# Power is set per instance, so a macro gets the power of its ports on this net only.
set port_watts [dict create]
set table [open $::env(IR_MACRO_POWERS)]
while {[gets $table line] >= 0} {
    lassign [split $line ,] master port watts
    dict set port_watts $master $port $watts
}
close $table

set macros 0
set loads 0
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $port_watts $master]} continue
    incr macros
    set watts 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        set port [[$iterm getMTerm] getName]
        if {![dict exists $port_watts $master $port]} { error "no power for $master port $port" }
        set watts [expr {$watts + [dict get $port_watts $master $port]}]
    }
    if {$watts == 0.0} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr loads
    set total [expr {$total + $watts}]
}
if {$macros == 0} { error "no instance of [dict keys $port_watts] in the database" }
puts [format "MACROS %d of %d on %s, %.6e W" $loads $macros [$net getName] $total]

# The power report gives names without the database's escapes.
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] [$inst getName] }
set table [open $::env(IR_CELL_POWERS)]
while {[gets $table line] >= 0} {
    lassign [split $line ,] name watts
    if {![dict exists $names $name]} { error "$name of $::env(IR_CELL_POWERS) is not in the database" }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
}
close $table

# BLOCK PINS
# The solver treats all boxes of a pin as one node, which would join the straps under the pins
# across the die. The pins are turned into plain metal, so that only the bumps feed the net.
set metal [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}

# STATIC DROP
analyze_power_grid -net [$net getName] -vsrc sources.csv -voltage_file voltages.csv
puts "RAIL DONE"
