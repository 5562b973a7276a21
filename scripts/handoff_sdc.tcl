# Hand-off SDC of one mode

set mode $::env(MODE)
set corner $::env(CORNER)
set compare_file [expr {[info exists ::env(COMPARE_PICKS)] ? $::env(COMPARE_PICKS) : ""}]

# Catch every exception and case analysis with the file and line it comes from
namespace eval ::handoff {
    variable exceptions {}
    variable commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis \
        set_disable_timing set_clock_groups}
}
proc ::handoff::intercept {command args} {
    variable exceptions
    set frame [info frame -1]
    if {[dict exists $frame file]} {
        set file [dict get $frame file]
        set line [dict get $frame line]
    } else {
        set file [info script]
        set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : 0}]
    }
    lappend exceptions [list $command $args $file $line]
    tailcall ::handoff::original::$command {*}$args
}
namespace eval ::handoff::original {}
foreach command $::handoff::commands {
    rename ::$command ::handoff::original::$command
    interp alias {} ::$command {} ::handoff::intercept $command
}

# Read the views of this corner, lsc_sw by its abstract and Liberty view
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $::env(SW_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_liberty $::env(SW_LIB)

# Link the top's sign-off netlist and read its parasitics
read_verilog $::env(TOP_NETLIST)
link_design lsc_top
read_spef $::env(TOP_SPEF)
puts "handoff_sdc: $mode: lsc_top loaded at the $corner corner with lsc_sw's view"

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
set source_sdc constraints/$::env(SDC_PREFIX)_$mode.sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Restore the timer's own commands
foreach command $::handoff::commands {
    interp alias {} ::$command {}
    rename ::handoff::original::$command ::$command
}

# Write the session's constraints, with every object and number resolved
set raw_file [file rootname [expr {$compare_file ne "" ? $compare_file : $::env(SDC_FILE)}]]_$corner.raw
write_sdc -digits 6 -no_timestamp $raw_file
set stream [open $raw_file]
set raw_lines [split [read $stream] "\n"]
close $stream
file delete $raw_file

# Join continued lines into whole commands, dropping the banners
set raw_commands {}
set command ""
foreach line $raw_lines {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* $line])} {
        continue
    }
    append command [string trimright $line "\\"]
    if {[string index $line end] eq "\\"} {
        append command " "
        continue
    }
    lappend raw_commands [regsub -all {\s+} $command " "]
    set command ""
}

# Sort the commands by kind; the exceptions are written again below with their reasons
set groups {clocks {} delays {} environment {} other {}}
set kinds {
    create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks set_propagated_clock clocks
    set_clock_latency clocks set_clock_transition clocks set_clock_sense clocks
    set_input_delay delays set_output_delay delays
    set_timing_derate environment set_driving_cell environment set_load environment set_input_transition environment
    set_max_transition environment set_max_capacitance environment set_max_fanout environment
    set_operating_conditions environment set_wire_load_model environment
}
set design ""
set references {}
foreach command $raw_commands {
    set word [lindex [split $command] 0]
    if {$word eq "current_design"} {
        set design $command
        continue
    }
    if {$word in $::handoff::commands} {
        continue
    }
    if {$word in {set_input_delay set_output_delay}} {
        set pattern {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
        if {![regexp $pattern $command -> clock pin]} {
            error "handoff_sdc: port delay without a reference pin (is the clock tree in the loaded design?): $command"
        }
        dict set references $clock $pin
    }
    set kind [expr {[dict exists $kinds $word] ? [dict get $kinds $word] : "other"}]
    dict lappend groups $kind $command
}
dict for {clock pin} $references {
    puts "handoff_sdc: $mode: $corner corner picks $pin for $clock"
}

# Compare this corner's pick with the one written in the file
if {$compare_file ne ""} {
    set stream [open $compare_file]
    set text [read $stream]
    close $stream
    set written {}
    foreach {- clock pin} [regexp -all -inline -line {^#   (\S+) at (\S+)$} $text] {
        dict set written $clock $pin
    }
    if {![dict size $written]} {
        error "handoff_sdc: no reference pins in the header of $compare_file"
    }
    set differences {}
    dict for {clock pin} $references {
        if {![dict exists $written $clock]} {
            lappend differences "$clock at $pin, none in the file"
        } elseif {[dict get $written $clock] ne $pin} {
            lappend differences "$clock at $pin against [dict get $written $clock] in the file"
        }
    }
    if {[llength $differences]} {
        puts "handoff_sdc: $mode: the $corner corner picks other reference pins: [join $differences {; }]"
    } else {
        puts "handoff_sdc: $mode: the $corner corner picks the same reference pins as $compare_file"
    }
    exit 0
}

# Find the written reason of a command: the comment block right above it, past any variable set for it,
# or else the comment right after it
proc ::handoff::reason {file line} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set index [expr {$line - 2}]
    while {$index >= 0 && [regexp {^\s*set\s+\w+\s} [lindex $lines $index]]} {
        incr index -1
    }
    set comment {}
    while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
        set comment [linsert $comment 0 $text]
        incr index -1
    }
    if {[llength $comment]} {
        return $comment
    }
    set index [expr {$line - 1}]
    set command [lindex $lines $index]
    while {[string index $command end] eq "\\" || ![info complete $command]} {
        incr index
        append command "\n" [lindex $lines $index]
    }
    if {[regexp {^\s*#\s?(.*)$} [lindex $lines $index+1] -> text]} {
        return [list $text]
    }
    return {}
}

# Write one argument with its objects by name
proc ::handoff::argument {value} {
    if {[string match -* $value] || [string is double -strict $value]} {
        return $value
    }
    set getters {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}
    set groups {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $getters $type]} {
            return "{$value}"
        }
        set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
        dict lappend groups [dict get $getters $type] $name
    }
    set parts [lmap {getter names} $groups { string cat {[} $getter " {" [join $names] "}\]" }]
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
}

# Write each exception and case analysis under its reason
set mode_lines {}
set exception_lines {}
set sources [list $source_sdc]
foreach entry $::handoff::exceptions {
    lassign $entry command arguments file line
    set reason [::handoff::reason $file $line]
    if {![llength $reason]} {
        error "handoff_sdc: $command at $file line $line has no written reason"
    }
    set file [string map [list "[pwd]/" ""] $file]
    if {$file ni $sources} {
        lappend sources $file
    }
    set text [lmap line $reason { string cat "# " $line }]
    lappend text [join [concat $command [lmap value $arguments { ::handoff::argument $value }]]]
    if {$command eq "set_case_analysis"} {
        lappend mode_lines {*}$text
    } else {
        if {[llength $exception_lines]} {
            lappend exception_lines ""
        }
        lappend exception_lines {*}$text
    }
}

# Write the file
set sdc_file $::env(SDC_FILE)
set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : "not given"}]
set commit [expr {[info exists ::env(COMMIT)] && $::env(COMMIT) ne "" ? $::env(COMMIT) : "not given"}]
set file [open $sdc_file w]
puts $file "# lsc_top hand-off constraints, $mode mode"
puts $file "# Generated by scripts/handoff_sdc.tcl from [join $sources { and }]."
puts $file "# Do not edit it: generate it again."
puts $file "# Run $run_name, commit $commit."
puts $file "#"
puts $file "# Written from a session of the top like the sign-off's, with lsc_sw timed by its Liberty view and the"
puts $file "# top's SPEF [file tail $::env(TOP_SPEF)]. Every object named here belongs to lsc_top, so the file also"
puts $file "# reads with lsc_sw.v linked under instance u_sw."
puts $file "# Port delays count from the register clock pin nearest the mean clock arrival, picked at the $corner"
puts $file "# corner:"
dict for {clock pin} $references {
    puts $file "#   $clock at $pin"
}
puts $file ""
puts $file $design
puts $file "\n# Clocks"
puts $file [join [dict get $groups clocks] "\n"]
puts $file "\n# Mode"
puts $file [join $mode_lines "\n"]
puts $file "\n# Derates, drivers and loads"
puts $file [join [dict get $groups environment] "\n"]
puts $file "\n# Port delays"
puts $file [join [dict get $groups delays] "\n"]
puts $file "\n# Exceptions"
puts $file [join $exception_lines "\n"]
if {[llength [dict get $groups other]]} {
    puts $file "\n# Other constraints"
    puts $file [join [dict get $groups other] "\n"]
}
close $file

# Check that the file holds plain SDC commands on lsc_top's own objects
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list}
set stream [open $sdc_file]
set count 0
set command ""
foreach line [split [read $stream] "\n"] {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* $line])} {
        continue
    }
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    set word [lindex [split [string trim $command]] 0]
    if {$word ne "current_design" && ![regexp {^(set|create)_[a-z_]+$} $word]} {
        error "handoff_sdc: $word is not a plain SDC command: $command"
    }
    set bare [regsub -all {\{[^{}]*\}} $command {{}}]
    foreach {- inner} [regexp -all -inline {\[(\S+)} $bare] {
        if {$inner ni $getters} {
            error "handoff_sdc: $inner is not an object query: $command"
        }
    }
    if {[string first "\$" $bare] >= 0} {
        error "handoff_sdc: variable in $command"
    }
    foreach {- getter names} [regexp -all -inline {\[(get_pins|get_cells|get_nets) \{([^\}]*)\}\]} $command] {
        set depth [expr {$getter eq "get_pins" ? 1 : 0}]
        foreach name $names {
            if {[regexp -all / $name] != $depth} {
                error "handoff_sdc: $name lies below lsc_top's own objects: $command"
            }
        }
    }
    incr count
    set command ""
}
close $stream
puts "handoff_sdc: $mode: $count commands in $sdc_file, reference pins [dict values $references]"
