# usage: tclsh flow/sdc_reasons.tcl WRITTEN.sdc SOURCE.sdc OUTPUT.sdc

lassign $argv written_file source_file output_file
if {$output_file eq ""} {
    puts stderr "usage: tclsh sdc_reasons.tcl WRITTEN.sdc SOURCE.sdc OUTPUT.sdc"
    exit 2
}

set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups
}

proc read_lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}

# whole commands with the first line of each, continued lines joined
proc commands {path} {
    set found {}
    set pending ""
    set first 0
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {$pending eq ""} { set first $number }
        append pending $line \n
        if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
            lappend found [list $first [string trimright $pending \n]]
            set pending ""
        }
    }
    if {[string trim $pending] ne ""} { error "$path: unfinished command at line $first" }
    return $found
}

# scratch interpreter
# the timer writes no comments, merges exceptions that share an end and expands variables and patterns, so
# both files are run here and every exception is split into single from, through and to objects to be matched;
# object queries return tagged names, exceptions are recorded, and every other command does nothing
proc scratch {} {
    set child [interp create]
    $child eval {
        set ::records {}
        foreach {command kind} {
            get_clocks clock get_ports port get_pins pin get_cells cell get_nets net get_lib_cells lib_cell get_lib_pins lib_pin
        } {
            proc $command {args} [format {
                set names {}
                foreach word $args { if {![string match -* $word]} { set names [concat $names $word] } }
                lmap name $names { list %s $name }
            } $kind]
        }
        proc flatten {objects} {
            set flat {}
            foreach object $objects {
                if {[llength $object] == 2 && [lindex $object 0] in {clock port pin cell net lib_cell lib_pin}} {
                    lappend flat [join $object :]
                } else {
                    set flat [concat $flat [flatten $object]]
                }
            }
            return $flat
        }
        proc value {word} {
            if {[string is double -strict $word]} { return [format %.4f $word] }
            return $word
        }
        # each recorded atom is {command flags value from through to}
        proc exception {command args} {
            set flags {}
            set ends [dict create from * through {} to *]
            set values {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                switch -regexp -- $word {
                    {^-(rise_|fall_)?(from|to|through)$} {
                        regexp {^-(?:rise_|fall_)?(.*)$} $word -> end
                        if {[string match {-rise_*} $word] || [string match {-fall_*} $word]} { lappend flags $word }
                        incr i
                        set objects [flatten [lindex $args $i]]
                        if {$end eq "through"} {
                            dict lappend ends through $objects
                        } else {
                            dict set ends $end $objects
                        }
                    }
                    {^-(comment)$} { incr i }
                    {^-} { lappend flags $word }
                    default { lappend values $word }
                }
            }
            set flags [lsort $flags]
            if {$command eq "set_case_analysis"} {
                lassign $values value objects
                foreach object [flatten $objects] { lappend ::records [list $command {} [value $value] {} {} $object] }
                return
            }
            if {$command eq "set_disable_timing"} {
                foreach object [flatten $values] { lappend ::records [list $command $flags {} {} {} $object] }
                return
            }
            set value [value [lindex $values 0]]
            set throughs [dict get $ends through]
            foreach from [dict get $ends from] {
                foreach to [dict get $ends to] {
                    lappend ::records [list $command $flags $value $from $throughs $to]
                }
            }
        }
        proc unknown {args} { return "" }
        # the procedures that the source reads only resolve port budgets, which carry no exception
        proc source {args} { return "" }
    }
    foreach command $::exception_commands {
        $child eval [list proc $command {args} "exception $command {*}\$args"]
    }
    return $child
}

# atoms of one command
proc atoms {child text} {
    $child eval { set ::records {} }
    $child eval $text
    return [$child eval { set ::records }]
}

proc atom_matches {written source} {
    foreach index {0 1 2} {
        if {[lindex $written $index] ne [lindex $source $index]} { return 0 }
    }
    foreach index {3 5} {
        set pattern [lindex $source $index]
        set name [lindex $written $index]
        if {$pattern ne $name && $pattern ne "*" && ![string match $pattern $name]} { return 0 }
    }
    if {[llength [lindex $written 4]] != [llength [lindex $source 4]]} { return 0 }
    foreach group [lindex $written 4] patterns [lindex $source 4] {
        foreach name $group {
            set found 0
            foreach pattern $patterns {
                if {$pattern eq $name || [string match $pattern $name]} { set found 1 }
            }
            if {!$found} { return 0 }
        }
    }
    return 1
}

# source: each exception's reason is the comment block just above it, or above the run of commands it stands in
set child [scratch]
set comment_block {}
set block_open 1
set reasoned {}
set variable_reasons [dict create]
set text ""
set line_number 0
foreach line [read_lines $source_file] {
    incr line_number
    set trimmed [string trim $line]
    if {$text eq ""} {
        if {$trimmed eq ""} {
            set comment_block {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            if {!$block_open} { set comment_block {}; set block_open 1 }
            lappend comment_block $trimmed
            continue
        }
        set start $line_number
    }
    append text $line \n
    if {![info complete $text] || [regexp {\\\n$} $text]} continue
    set block_open 0
    set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$command in $exception_commands} {
        if {![llength $comment_block]} {
            puts stderr "sdc_reasons: $source_file line $start has no reason: [string trim $text]"
            exit 1
        }
        # a bound held in a variable carries the reason of its value too
        set block $comment_block
        foreach {-> name} [regexp -all -inline {\$\{?(\w+)} $text] {
            if {![dict exists $variable_reasons $name]} continue
            foreach comment [dict get $variable_reasons $name] { if {$comment ni $block} { lappend block $comment } }
        }
        set index 0
        foreach atom [atoms $child $text] { lappend reasoned [list $atom $block $start,[incr index]] }
    } else {
        if {[regexp {^\s*set\s+(\w+)\s} $text -> name] && [llength $comment_block]} {
            dict set variable_reasons $name $comment_block
        }
        $child eval $text
    }
    set text ""
}
interp delete $child

# written file: every exception gets the reasons of the source atoms it holds
set child [scratch]
set output {}
set used [dict create]
set failures 0
foreach entry [commands $written_file] {
    lassign $entry number text
    set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$command in {source read_sdc include} || [catch {$child eval $text} message]} {
        puts stderr "sdc_reasons: $written_file line $number does not stand alone: [string trim $text]"
        incr failures
        continue
    }
    if {$command in $exception_commands} {
        set reasons {}
        foreach atom [atoms $child $text] {
            set found 0
            foreach item $reasoned {
                lassign $item source_atom block start
                if {![atom_matches $atom $source_atom]} continue
                set found 1
                dict set used $start 1
                foreach comment $block { if {$comment ni $reasons} { lappend reasons $comment } }
            }
            if {!$found} {
                puts stderr "sdc_reasons: $written_file line $number has no reason in $source_file: [join [lrange $atom 0 5] { }]"
                incr failures
            }
        }
        if {[llength $output] && [lindex $output end] ne ""} { lappend output "" }
        set output [concat $output $reasons [list $text ""]]
        continue
    }
    lappend output $text
}
interp delete $child

# an exception of the source that the written file lacks was lost on the way
foreach item $reasoned {
    lassign $item atom block start
    if {![dict exists $used $start]} {
        puts stderr "sdc_reasons: $source_file line [lindex [split $start ,] 0] is missing from $written_file: [join $atom { }]"
        incr failures
    }
}
if {$failures} { exit 1 }

set handle [open $output_file w]
puts $handle [join $output \n]
close $handle
puts "sdc_reasons: $output_file with the reasons of [llength $reasoned] source exceptions"
