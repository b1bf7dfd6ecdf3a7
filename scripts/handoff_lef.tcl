# A level's abstract LEF, read over the platform's technology and cells

source [file join [file dirname [info script]] .. flow lib platform.tcl]

set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Every figure goes to result.txt as a key and its values, one a line
set result [open $out/result.txt w]
proc record {key args} {
    puts $::result [join [list $key {*}$args] "\t"]
    flush $::result
}

proc peak_memory_gb {} {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak
    close $status
    format %.2f [expr {$peak / 1048576.0}]
}

read_platform_lefs
read_lef $lef

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$lef has no macro $level"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    format %.4f [expr {double($value) / $::units}]
}

# Macro
record size [microns [$master getWidth]] [microns [$master getHeight]]
record class [$master getType]
lassign [$master getOrigin] x y
record origin [microns $x] [microns $y]

# Pins, with the layers of their shapes
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        set layers -
    }
    record pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join $layers ,]
}

# Obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    dict incr obstructions [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
}
dict for {layer count} $obstructions {
    record obstruction $layer $count
}

record peak_memory_gb [peak_memory_gb]
record done 1
close $result
