# GATE AND DIFFUSION AREA OF EACH MASTER PIN
# A pin's largest entry is taken where the LEF gives one per layer.
set pin_areas {}
set lefs [list $::platform/lef/sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
    lappend lefs [macro_view $macro lef .lef]
}
lappend lefs {*}$::env(BLOCK_LEFS)
foreach lef $lefs {
    set handle [open $lef]
    set master ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
            set key [list $master $pin $kind]
            if {![dict exists $pin_areas $key] || $area > [dict get $pin_areas $key]} {
                dict set pin_areas $key $area
            }
        }
    }
    close $handle
}

# SUMS OVER EACH PORT'S NET
# Every gate and every diffusion (drivers and antenna diodes) that the net reaches inside the block
# counts, so an output that also feeds the block's own gates carries both.
set port_areas {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        foreach kind {GATE DIFF} {
            set key [list [$master getName] $pin $kind]
            if {[dict exists $pin_areas $key]} {
                if {$kind eq "GATE"} {
                    set gate [expr {$gate + [dict get $pin_areas $key]}]
                } else {
                    set diffusion [expr {$diffusion + [dict get $pin_areas $key]}]
                }
            }
        }
    }
    dict set port_areas [$bterm getName] [list $gate $diffusion]
}

# ANNOTATED ABSTRACT
# The values go in after each pin's USE line, where LEF 5.8 puts a pin's antenna statements.
set handle [open $abstract_lef]
set text [read $handle]
close $handle
set handle [open $abstract_lef w]
set pin ""
set gates 0
set diffusions 0
foreach line [split [string trimright $text \n] \n] {
    puts $handle $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {![regexp {^\s*USE\s+SIGNAL\s*;} $line] || ![dict exists $port_areas $pin]} {
        continue
    }
    lassign [dict get $port_areas $pin] gate diffusion
    if {$diffusion > 0} {
        puts $handle [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
        incr diffusions
    }
    if {$gate > 0} {
        puts $handle "    ANTENNAMODEL OXIDE1 ;"
        puts $handle [format "      ANTENNAGATEAREA %.4f ;" $gate]
        incr gates
    }
}
close $handle
set signal_pins [dict size $port_areas]
puts "abstract antennas: $gates of $signal_pins signal pins with gate area, $diffusions with diffusion area"
if {$signal_pins == 0 || $gates == 0} {
    error "no gate area was found for the abstract's pins"
}
