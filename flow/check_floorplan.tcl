# holds the placed partition and the flow's settings to the floorplan and
# scan targets of the specification, and exits 1 on any miss

source flow/common/platform.tcl
source $env(DESIGN_CONFIG)

set target_outline {139.86 69.93}
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 2.0
set top_layer M6
set chain_clocks {clk_x clk_s clk_f}
set sides {
    south {hit_valid hit_ready hit_data* hit_mask* hit_header* fill_valid fill_credit fill_header* fill_data*}
    north {wr_* rd_* xb_* crd_in* rst_x_req clk_x clk_s clk_f}
    west  {test_mode scan_en scan_in* scan_out* rst_s_n rst_f_n}
}
set middle_pins {clk_x clk_s clk_f}
set middle_reach 5.0
set raw_reset_ports {rst_s_n rst_f_n}

set misses 0
proc verdict {name ok text} {
    global misses
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr misses }
}

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
read_def $env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

# outline
lassign $target_outline target_width target_height
lassign $outline setting_width setting_height
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($die_width - $target_width) < 0.001 && abs($die_height - $target_height) < 0.001
                       && abs($setting_width - $target_width) < 0.001 && abs($setting_height - $target_height) < 0.001
                       && abs($aspect - $target_aspect) < 0.005}] \
    [format "die %.3f x %.3f um, %.3f to 1 (setting %s, fixed %s)" $die_width $die_height $aspect $outline $target_outline]

# starting utilization, from the cells of the floorplan after scan swap
set text [read [set channel [open $env(FLOORPLAN_DEF)]]]
close $channel
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
set same_die [expr {$x0 == [$die xMin] && $y0 == [$die yMin] && $x1 == [$die xMax] && $y1 == [$die yMax]}]
regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components
set cell_area 0.0
foreach {line name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no LEF for $master of $name" }
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {$same_die && abs($utilization - $target_utilization) <= $utilization_tolerance
                           && abs($core_utilization - $target_utilization) < 1e-6}] \
    [format "%.2f%% at the floorplan (%.1f of %.1f um2), setting %.0f%%, outline %s" \
        [expr {100 * $utilization}] $cell_area $core_area [expr {100 * $core_utilization}] \
        [expr {$same_die ? "kept" : "changed since the floorplan"}]]

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[catch {$wire getShapes} shapes]} { error "the wires of [$net getName] can't be read: $shapes" }
        foreach shape $shapes {
            if {![$shape isVia]} { lappend above [[$shape getTechLayer] getName] }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [[$box getTechLayer] getName] }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$port getName] }
        }
    }
}
set above [lsort -unique [lmap item $above {
    set layer [$tech findLayer $item]
    expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level ? [continue] : $item}
}]]
set settings_top 0
foreach range [list $signal_layers $clock_layers] {
    set settings_top [expr {max($settings_top, [[$tech findLayer [lindex [split $range -] end]] getRoutingLevel])}]
}
set own_top [[$tech findLayer [lindex $own_layers end]] getRoutingLevel]
verdict layers [expr {![llength $above] && $settings_top <= $top_level && $own_top == $top_level}] \
    "routing $signal_layers, clocks $clock_layers, abstract [lindex $own_layers 0] to [lindex $own_layers end];\
     [expr {[llength $above] ? "above $top_layer: [join [lrange $above 0 9]]" : "nothing above $top_layer"}]"

# pin sides
proc edge_of {box die} {
    set edges {}
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    return $edges
}
set wrong {}
set placed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
    }
    set pins [$port getBPins]
    if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edges [edge_of $box $die]
    if {$want eq "" || $want ni $edges} { lappend wrong "$name on [expr {[llength $edges] ? $edges : "no edge"}]"; continue }
    if {$name in $middle_pins} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
        if {$offset > $middle_reach} { lappend wrong [format "%s %.1f um off the middle" $name $offset]; continue }
    }
    incr placed
}
verdict pins [expr {![llength $wrong]}] \
    "$placed on their edges[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"

# keep-outs: the partition has no macro, so nothing may be kept out either
set macros [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set blockages [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}]
verdict keep-outs [expr {!$macros && !$blockages}] "$macros macros, $blockages blockages"

# scan chains
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return NULL }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : "NULL"}
}

# scan inputs reached from a net through buffers and inverters, and the scan
# output ports reached so
proc scan_loads {net} {
    set found {}
    set ports {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst; continue }
            if {[single_input $inst] ne "NULL"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend ports [$port getName] }
        }
    }
    list $found $ports
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [single_input $inst] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc first_stage {inst} {
    global raw_reset_ports
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { if {[$port getName] in $raw_reset_ports} { return 1 } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return 0 }
        set input [single_input [$driver getInst]]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set chains {}
set faults {}
set chain 0
while {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
        lassign [scan_loads $net] loads ports
        if {![llength $loads]} { set end [join [lsearch -all -inline -glob $ports scan_out*]]; break }
        if {[llength $loads] != 1} { lappend faults "chain $chain forks after $length flops"; break }
        set inst [lindex $loads 0]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} { lappend faults "$name is on a chain twice"; break }
        dict set scan_flops $name 1
        incr length
        dict incr domains [clock_port $inst]
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$end'" }
    if {[dict size $domains] != 1 || ![dict exists $domains $clock]} { lappend faults "chain $chain on clocks [dict keys $domains], not $clock alone" }
    if {$last ne "" && [first_stage $last]} { lappend faults "chain $chain ends on the synchronizer stage [$last getName]" }
    lappend chains "$chain: $length flops on [join [dict keys $domains]]"
    incr chain
}
set loose [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
if {$loose} { lappend faults "$loose scan flops on no chain" }
if {$chain != [llength $chain_clocks]} { lappend faults "$chain chains, not [llength $chain_clocks]" }
if {$scan_clocks ne $chain_clocks} { lappend faults "the flow's chains follow {$scan_clocks}" }
verdict chains [expr {![llength $faults]}] "[join $chains {; }][expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"

if {$misses} {
    puts "floorplan check: $misses of 6 targets missed"
    exit 1
}
puts "floorplan check: all 6 targets met"
