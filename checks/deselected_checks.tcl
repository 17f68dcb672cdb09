source flow/common/platform.tcl
source checks/verdict.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {text} {
    global level mode corner
    puts [format "%-5s %-24s %s" FAIL "run $level $mode $corner" $text]
    exit 1
}

proc write_lines {path lines} {
    set channel [open $path w]
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
}

# the first twenty items of a list, for a result line
proc some {items} {
    set text [join [lrange $items 0 19] {, }]
    if {[llength $items] > 20} { append text ", and [expr {[llength $items] - 20}] more" }
    return $text
}

# inputs
set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set netlist [setting NETLIST]
set out_dir [setting OUT_DIR]
set extra_files [setting DESELECTED_EXTRA]
if {$level ni {rxb_port rxb_top}} { stop "LEVEL must be rxb_port or rxb_top, not '$level'" }
if {$mode ni {func shift}} { stop "MODE must be func or shift, not '$mode'" }
array set library_corner {SS slow FF fast}
if {![info exists library_corner($corner)]} { stop "CORNER must be SS or FF, not '$corner'" }
if {$out_dir eq ""} { stop "OUT_DIR is not set" }
file mkdir $out_dir

set main_sdc constraints/$level.$mode.sdc
set deselected_sdc constraints/$level.$mode.deselected.sdc
set inputs [concat [list $netlist $main_sdc $deselected_sdc] $extra_files]
if {$level eq "rxb_top"} {
    set port_views [setting PORT_VIEWS]
    set header_lef [setting HEADER_LEF]
    if {$port_views eq "" || $header_lef eq ""} { stop "PORT_VIEWS and HEADER_LEF must be set for rxb_top" }
    lappend inputs [file join $port_views rxb_port.lef] $header_lef \
        [file join $port_views rxb_port_$library_corner($corner).lib] \
        [file join $port_views rxb_port_latency_$library_corner($corner).tcl]
}
foreach file $inputs {
    if {$file eq "" || ![file isfile $file] || ![file readable $file]} { stop "cannot read '$file'" }
}

# the level as the sign-off reads it
# Parasitics are left out: they move slacks, never whether a check exists.
# The top takes its partitions and memories as macros with their views.
set ::timing_corner $library_corner($corner)
if {[catch {
    read_lef $tech_lef
    foreach file [cell_lefs] { read_lef $file }
    foreach file [corner_libs $::timing_corner] { read_liberty $file }
    if {$level eq "rxb_top"} {
        set ::env(PORT_LEF) [file join $port_views rxb_port.lef]
        set ::env(HEADER_LEF) $header_lef
        source flow/rxb_top/config.tcl
        foreach file $macro_lefs { read_lef $file }
        foreach file [top_macro_libs $::timing_corner] { read_liberty $file }
    }
    read_verilog $netlist
    link_design $level
} message]} { stop "cannot link $netlist: $message" }

set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
set partitions [get_cells -quiet -filter "ref_name == rxb_port"]
if {![llength $scan_flops]} { stop "$netlist has no SDFH scan flops" }
if {$level eq "rxb_top" && [llength $partitions] != 8} { stop "[llength $partitions] rxb_port macros, not 8" }

# ends with a check
# One path to each end per path group and delay kind. The count per group
# stays above the number of ends, so no end is cut off.
proc endpoint_checks {} {
    set limit [expr {[sta::endpoint_count] + 1}]
    set ends [find_timing_paths -path_delay min_max -group_path_count $limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set checks {}
    set groups {}
    foreach end $ends {
        set side [$end min_max]
        if {$side ni {min max}} { error "a path end of kind '$side'" }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        set group "[$end path_group_name] $kind"
        dict incr groups $group
        set clock [$end target_clk]
        set label "[$end check_role] at [expr {$clock eq "NULL" ? "no clock" : [sta::get_name $clock]}]"
        dict lappend checks "[get_full_name [$end pin]] $kind" $label
    }
    dict for {group count} $groups {
        if {$count >= $limit} { error "path group $group reached the limit of $limit ends" }
    }
    if {![dict size $checks]} { error "no end has a check" }
    return $checks
}

# the constraints move the top's slice budgets by the partition's tree
# latency from its views, and take the ports' reference at the registers'
# mean clock arrival, as at sign-off
if {$level eq "rxb_top"} {
    set ::env(PORT_VIEWS) $port_views
} else {
    unset -nocomplain ::env(PORT_VIEWS)
}
set ::clock_tree_built 1
set started [clock seconds]
if {[catch {
    read_sdc $main_sdc
    set_propagated_clock [all_clocks]
    set before [endpoint_checks]
} message]} { stop "main constraints: $message" }
if {[catch {
    read_sdc $deselected_sdc
    foreach file $extra_files { read_sdc $file }
    set after [endpoint_checks]
} message]} { stop "deselection: $message" }
puts "ends searched in [expr {[clock seconds] - $started}] s: [dict size $before] checks before, [dict size $after] after"

# removed and gained checks by end and kind, and ends that lost some of
# their checks of a kind but kept others
set removed {}
set gained {}
set narrowed {}
dict for {key labels} $before {
    if {![dict exists $after $key]} {
        lappend removed $key
    } elseif {[lsort -unique $labels] ne [lsort -unique [dict get $after $key]]} {
        lappend narrowed $key
    }
}
dict for {key labels} $after {
    if {![dict exists $before $key]} { lappend gained $key }
}
set removed [lsort $removed]
set gained [lsort $gained]
set narrowed [lsort $narrowed]
write_lines [file join $out_dir removed.txt] $removed
write_lines [file join $out_dir gained.txt] $gained
write_lines [file join $out_dir narrowed.txt] $narrowed
set removed_count {setup 0 hold 0}
foreach key $removed { dict incr removed_count [lindex $key 1] }
set checked_pins {}
foreach key [dict keys $before] { dict set checked_pins [lindex $key 0] 1 }
set kept_pins {}
foreach key [dict keys $after] { dict set kept_pins [lindex $key 0] 1 }

# what the mode deselects
# First stages are found from the netlist: D fed by a reset pin through
# buffers and inverters alone. In shift they keep their length bound.
proc repeater {cell} {
    regexp {^(BUF|HB|INV|CKINVDC)[0-9a-z]*_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]
}

proc source_port {pin} {
    for {set step 0} {$step < 100} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return "" }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports] == 1 && ![llength $drivers]} { return [get_full_name $ports] }
        if {[llength $drivers] != 1 || [llength $ports]} { return "" }
        set cell [get_cells -of_objects $drivers]
        if {![repeater $cell]} { return "" }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} { return "" }
    }
    return ""
}

set reset_ports [expr {$level eq "rxb_top" ? {rst_x_n rst_s_n rst_f_n} : {rst_s_n rst_f_n}}]
set first_stages {}
set scan_pins {}
foreach flop $scan_flops {
    set name [get_full_name $flop]
    if {$mode eq "func"} {
        dict set scan_pins "$name/SI" 1
    } elseif {[source_port [get_pins -of_objects $flop -filter "name == D"]] in $reset_ports} {
        dict set first_stages $name 1
    } else {
        dict set scan_pins "$name/D" 1
    }
}

# partition pins behind which only deselected flop inputs lie; a pattern
# without '*' is a whole pin name. In functional mode the top keeps
# scan_in[1] and scan_in[2] timed (rxb_top.func.deselected.sdc), though they
# too reach only SI pins.
set partition_patterns [expr {$mode eq "func" ? {scan_in[0]} :
    {hit_data* hit_mask* hit_header* fill_header* fill_data* xb_valid xb_grant xb_entry* crd_in* rst_x_req}}]
set kept_on_purpose [expr {$mode eq "func" ? {scan_in[1] scan_in[2]} : {}}]

proc listed {pattern name} {
    if {[string first * $pattern] < 0} { return [expr {$pattern eq $name}] }
    string match $pattern $name
}

set partition_pins {}
foreach partition $partitions {
    foreach pattern $partition_patterns {
        foreach pin [get_pins -quiet [get_full_name $partition]/$pattern] { dict set partition_pins [get_full_name $pin] 1 }
    }
}

proc deselected {pin} {
    global scan_pins partition_pins
    expr {[dict exists $scan_pins $pin] || [dict exists $partition_pins $pin]}
}

# judgement
set others [lmap key $removed { expr {[deselected [lindex $key 0]] ? [continue] : $key} }]
write_lines [file join $out_dir not_deselected.txt] $others
set text "[llength $removed] removed ([dict get $removed_count setup] setup, [dict get $removed_count hold] hold)"
append text ", [llength $others] not on a deselected flop or partition input"
if {[llength $others]} { append text ": [some $others]" }
verdict "removed checks" [expr {[llength $removed] && ![llength $others]}] $text

set text "[llength $gained] end checks gained"
if {[llength $gained]} { append text ": [some $gained]" }
verdict "gained checks" [expr {![llength $gained]}] $text

set text "[llength $narrowed] ends that lost some checks of a kind and kept others"
if {[llength $narrowed]} { append text ": [some $narrowed]" }
verdict "narrowed checks" [expr {![llength $narrowed]}] $text

# every deselected pin had a check, and has none left
proc left_alone {pins} {
    global checked_pins kept_pins
    set unchecked {}
    set kept {}
    foreach pin [dict keys $pins] {
        if {![dict exists $checked_pins $pin]} { lappend unchecked $pin }
        if {[dict exists $kept_pins $pin]} { lappend kept $pin }
    }
    list [lsort $unchecked] [lsort $kept]
}

set pin_name [expr {$mode eq "func" ? "SI" : "D"}]
lassign [left_alone $scan_pins] unchecked kept
set text "[dict size $scan_pins] of [llength $scan_flops] scan flops' $pin_name pins"
if {$mode eq "shift"} { append text ", the [dict size $first_stages] first stages' left timed" }
if {[llength $unchecked]} { append text ", [llength $unchecked] without a check before: [some $unchecked]" }
if {[llength $kept]} { append text ", [llength $kept] still checked: [some $kept]" }
verdict "scan flop $pin_name pins" [expr {[dict size $scan_pins] && ![llength $unchecked] && ![llength $kept]}] $text

# The partition leaves a few inputs unread, and its view gives them no
# check to remove.
if {$level eq "rxb_top"} {
    lassign [left_alone $partition_pins] unchecked kept
    set text "[dict size $partition_pins] pins $partition_patterns of [llength $partitions] partitions"
    if {[llength $unchecked]} {
        set names [lsort -unique [lmap pin $unchecked { regsub {^[^/]*/} $pin {} }]]
        append text ", [llength $unchecked] unchecked in the view ([join $names {, }] of each partition)"
    }
    if {[llength $kept]} { append text ", [llength $kept] still checked: [some $kept]" }
    verdict "partition pins" [expr {[dict size $partition_pins] > [llength $unchecked] && ![llength $kept]}] $text
}

if {$mode eq "shift"} {
    set stage_pins [lmap name [lsort [dict keys $first_stages]] { string cat $name /D }]
    set cut [lmap pin $stage_pins { expr {[dict exists $kept_pins $pin] ? [continue] : $pin} }]
    set fed [lsort -unique [lmap pin $stage_pins { source_port [get_pins $pin] }]]
    set unfed [lmap port $reset_ports { expr {$port in $fed ? [continue] : $port} }]
    set text "[llength $stage_pins] D pins fed by $reset_ports"
    if {[llength $unfed]} { append text ", none by [join $unfed {, }]" }
    if {[llength $cut]} { append text ", [llength $cut] not timed: [join $cut {, }]" }
    verdict "first stages" [expr {![llength $unfed] && ![llength $cut]}] "$text: [join $stage_pins {, }]"
}

# At the partition, each input that the top deselects must reach only
# deselected flop inputs, and each other input that reaches a check must
# reach one that stays.
if {$level eq "rxb_port"} {
    set wrong {}
    set listed 0
    set kept 0
    foreach port [get_ports -quiet * -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk_x clk_s clk_f}} continue
        set ends [lmap pin [get_fanout -from $port -flat -endpoints_only] {
            set pin_name [get_full_name $pin]
            expr {[dict exists $checked_pins $pin_name] ? $pin_name : [continue]}
        }]
        if {![llength $ends]} continue
        set only_deselected [expr {[llength [lmap pin $ends { expr {[dict exists $kept_pins $pin] ? $pin : [continue]} }]] == 0}]
        set is_listed 0
        foreach pattern $partition_patterns { if {[listed $pattern $name]} { set is_listed 1 } }
        incr listed $is_listed
        if {$name in $kept_on_purpose} {
            # kept timed at the top, and still reaching only deselected inputs
            if {$only_deselected} { incr kept } else { lappend wrong $name }
            continue
        }
        if {$is_listed != $only_deselected} { lappend wrong $name }
    }
    set text "$listed inputs $partition_patterns reach only deselected flop inputs"
    if {[llength $kept_on_purpose]} { append text ", as do $kept of $kept_on_purpose, which the top keeps timed" }
    append text [expr {[llength $wrong] ? ", wrongly listed or left out: [some $wrong]" : ", and no other input does"}]
    verdict "top's partition pins" [expr {$listed && $kept == [llength $kept_on_purpose] && ![llength $wrong]}] $text
}

write_lines [file join $out_dir summary.txt] [list [format "%-9s %-6s %-6s %8d %8d %9d %9d  %s" $level $mode $corner \
    [dict get $removed_count setup] [dict get $removed_count hold] [dict size $before] [dict size $after] \
    [expr {$misses ? "FAIL" : "PASS"}]]]

finish "deselected checks $level $mode $corner" [expr {$mode eq "shift" ? 6 : 5}]
