# ============================================================================
# check_views.tcl   Abstract and timing model read back around a top
# ============================================================================
source flow/platform.tcl
set_thread_count 2

set corner        $::env(CHECK_CORNER)
set view_dir      $::env(CHECK_VIEWS)
set lef_path      $view_dir/fgu.lef
set lib_path      [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$view_dir/fgu_$corner.lib"}]
set figures_path  $::env(CHECK_FIGURES)
set out_dir       $::env(CHECK_OUT)
set interface_doc doc/interface.rst
set datasheet     doc/integration.rst

# ============================================================================
# Tolerances
# ============================================================================
# Both sides time the same database at the same corner, so without a load
# they differ only by the precision of the written model. A load outside is
# lumped at the model's pin but sits behind the output wire in the block, so
# the loaded arcs may differ by half of what the load adds in the block.
# doc/integration.rst derives these figures.
set time_tolerance     1.0
set loaded_fraction    0.5
set cap_tolerance      0.01
set cap_fraction       0.005
set position_tolerance 0.0005

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc verdict {} {
    puts ""
    if {$::failures} {
        puts "FAIL check_views $::corner: $::failures failed"
        exit 1
    }
    puts "PASS check_views $::corner"
    exit 0
}

foreach path [list $lef_path $lib_path $figures_path $interface_doc $datasheet $tech_lef] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}
if {$failures} {
    verdict
}
file mkdir $out_dir

# ============================================================================
# Tables of the documents
# ============================================================================
# Simple reStructuredText tables of two or more columns, as {line header
# rows}. A row whose first column is empty continues the row above it.
proc simple_tables {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    set tables {}
    set state none
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^=+( +=+)+\s*$} $line]} {
            switch $state {
                none {
                    set starts [lmap span [regexp -all -inline -indices {=+} $line] {lindex $span 0}]
                    set first  $number
                    set header {}
                    set rows   {}
                    set state  header
                }
                header {
                    set state body
                }
                body {
                    lappend tables [list $first $header $rows]
                    set state none
                }
            }
            continue
        }
        if {$state eq "none"} {
            continue
        }
        set cells {}
        for {set column 0} {$column < [llength $starts]} {incr column} {
            set from [lindex $starts $column]
            set to   [expr {$column + 1 < [llength $starts] ? [lindex $starts [expr {$column + 1}]] - 1 : "end"}]
            lappend cells [string trim [string range $line $from $to]]
        }
        if {$state eq "header"} {
            set header $cells
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {[lindex $cells 0] eq "" && [llength $rows] > 0} {
            set previous [lindex $rows end]
            set merged [list [lindex $previous 0]]
            foreach old [lrange $previous 1 end] new $cells {
                lappend merged [string trim "$old $new"]
            }
            lset rows end $merged
        } else {
            lappend rows [list $number {*}$cells]
        }
    }
    return $tables
}

proc literal_name {cell} {
    if {[regexp {^``([A-Za-z_][A-Za-z0-9_]*)``$} $cell -> name]} {
        return $name
    }
    return ""
}

proc port_bits {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set names {}
    for {set index 0} {$index < $width} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

# ============================================================================
# Interface ports
# ============================================================================
set interface_ports {}
set interface_bits  {}
foreach table [simple_tables $interface_doc] {
    lassign $table first header rows
    if {[lrange $header 0 2] ne {Port Dir Width}} {
        continue
    }
    foreach row $rows {
        lassign $row number port direction width
        set name [literal_name $port]
        if {$name eq "" || $direction ni {in out} || ![string is integer -strict $width] || $width < 1} {
            fail "$interface_doc line $number: cannot read port row '$port $direction $width'"
            continue
        }
        if {[dict exists $interface_ports $name]} {
            fail "$interface_doc line $number: $name listed twice"
        }
        set direction [dict get {in input out output} $direction]
        dict set interface_ports $name [list $direction $width]
        foreach bit [port_bits $name $width] {
            dict set interface_bits $bit $direction
        }
    }
}
if {[dict size $interface_ports] == 0} {
    fail "$interface_doc: no port table found"
    verdict
}
puts "interface     [dict size $interface_ports] ports, [dict size $interface_bits] pins in $interface_doc"

# ============================================================================
# Pin map of the datasheet
# ============================================================================
set pin_rows {}
set supply_rows {}
foreach table [simple_tables $datasheet] {
    lassign $table first header rows
    if {$header eq {Edge Layer Port Pins {First, um} {Last, um}}} {
        foreach row $rows {
            lassign $row number edge layer port count low high
            set name [literal_name $port]
            if {$edge ni {North East South West} || ![regexp {^M\d$} $layer] || $name eq "" ||
                ![string is integer -strict $count] || ![string is double -strict $low] || ![string is double -strict $high]} {
                fail "$datasheet line $number: cannot read pin row '[lrange $row 1 end]'"
                continue
            }
            lappend pin_rows [list $number $edge $layer $name $count $low $high]
        }
    } elseif {$header eq {Net Layer Straps {Width, um} {First, um} {Last, um} {Pitch, um}}} {
        foreach row $rows {
            lassign $row number net layer count width low high pitch
            if {$net ni {VDD VSS} || ![regexp {^M\d$} $layer] || ![string is integer -strict $count] ||
                ![string is double -strict $width] || ![string is double -strict $low] ||
                ![string is double -strict $high] || ![string is double -strict $pitch]} {
                fail "$datasheet line $number: cannot read supply row '[lrange $row 1 end]'"
                continue
            }
            lappend supply_rows [list $number $net $layer $count $width $low $high $pitch]
        }
    }
}
if {[llength $pin_rows] == 0 || [llength $supply_rows] == 0} {
    fail "$datasheet: pin map or supply table not found"
    verdict
}
puts "pin map       [llength $pin_rows] ports, [llength $supply_rows] supply nets in $datasheet"

# ============================================================================
# Figures of the block
# ============================================================================
set handle [open $figures_path]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set block_ports   {}
set block_pins    {}
set block_figures {}
set block_loads   {}
set block_info    {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields kind port related transition value load
    if {[llength $fields] != 6} {
        fail "$figures_path line $number: cannot read '$line'"
        continue
    }
    switch $kind {
        port {
            dict set block_ports $port $related
        }
        pin - supply {
            dict lappend block_pins $port [list $related {*}$value]
        }
        setup - hold - through - clock_to_output - loaded_clock_to_output - clock_tree - capacitance {
            if {![string is double -strict $value]} {
                fail "$figures_path line $number: cannot read '$line'"
                continue
            }
            dict set block_figures [list $kind $port $related $transition] $value
            if {$kind eq "loaded_clock_to_output"} {
                dict set block_loads $port $load
            }
        }
        min_clock_to_output - mean_clock_tree {
            dict set block_info [list $kind $port $related $transition] $value
        }
        default {
            fail "$figures_path line $number: unknown kind '$kind'"
        }
    }
}
puts "block         [dict size $block_ports] ports, [dict size $block_figures] figures in $figures_path"

# ============================================================================
# Top around one instance
# ============================================================================
set top_path $out_dir/fgu_top_$corner.v
set handle [open $top_path w]
puts $handle "// Generated by scripts/check_views.tcl from $interface_doc"
puts $handle "module fgu_top ("
puts $handle [join [lmap name [dict keys $interface_ports] {string cat "    " $name}] ",\n"]
puts $handle ");"
dict for {name spec} $interface_ports {
    lassign $spec direction width
    puts $handle [format "    %-6s %-8s %s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\]" : ""}] $name]
}
puts $handle "    fgu u_fgu ("
puts $handle [join [lmap name [dict keys $interface_ports] {format "        .%s(%s)" $name $name}] ",\n"]
puts $handle "    );"
puts $handle "endmodule"
close $handle

# Any message while the views are read means a line that was not understood.
proc read_view {what command} {
    if {[catch {tee -variable messages $command} error]} {
        fail "$what: $error"
        verdict
    }
    if {[regexp {(WARNING|ERROR) [A-Z]+-\d+[^\n]*} $messages line]} {
        fail "$what: $line"
    }
}

read_view $tech_lef [list read_lef $tech_lef]
read_view $lef_path [list read_lef $lef_path]
read_view $lib_path [list read_liberty $lib_path]
read_view $top_path [list read_verilog $top_path]
read_view "link of fgu_top" [list link_design fgu_top]

# ============================================================================
# Pins of the abstract
# ============================================================================
set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster fgu]
if {$master eq "NULL"} {
    fail "$lef_path has no macro fgu"
    verdict
}
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set lef_bits {}
set lef_boxes {}
set supply_boxes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_boxes $name [lsort $boxes]
    } else {
        dict set lef_bits $name [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        dict set lef_boxes $name $boxes
    }
}

proc box_edge {box} {
    lassign $box layer x1 y1 x2 y2
    set edges {}
    if {abs($y2 - $::height) < $::position_tolerance} { lappend edges North }
    if {abs($x2 - $::width) < $::position_tolerance}  { lappend edges East }
    if {abs($y1) < $::position_tolerance}             { lappend edges South }
    if {abs($x1) < $::position_tolerance}             { lappend edges West }
    return $edges
}

proc along_edge {edge box} {
    lassign $box layer x1 y1 x2 y2
    return [expr {$edge in {North South} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
}

# Each pin of the map is checked on its edge and layer, and in order.
set mapped {}
set previous_edge ""
foreach row $pin_rows {
    lassign $row number edge layer name count low high
    if {![dict exists $interface_ports $name]} {
        fail "$datasheet line $number: $name is not a port of $interface_doc"
        continue
    }
    set port_width [lindex [dict get $interface_ports $name] 1]
    if {$count != $port_width} {
        fail "$datasheet line $number: $name has $count pins in the map and $port_width in $interface_doc"
    }
    set placed {}
    foreach bit [port_bits $name $port_width] {
        dict set mapped $bit $number
        if {![dict exists $lef_boxes $bit]} {
            continue
        }
        set boxes [dict get $lef_boxes $bit]
        if {[llength $boxes] != 1} {
            fail "$bit has [llength $boxes] shapes in the abstract"
            continue
        }
        set box [lindex $boxes 0]
        if {[lindex $box 0] ne $layer || $edge ni [box_edge $box]} {
            fail "$bit stands on [lindex $box 0] at the [join [box_edge $box] /] edge, the map gives $layer $edge"
            continue
        }
        lappend placed [list [along_edge $edge $box] $bit]
    }
    if {[llength $placed] != $port_width} {
        continue
    }
    set placed [lsort -real -index 0 $placed]
    set first  [lindex $placed 0 0]
    set last   [lindex $placed end 0]
    if {[lmap item $placed {lindex $item 1}] ne [lsort -dictionary [lmap item $placed {lindex $item 1}]]} {
        fail "$name: bits are not in bit order along the $edge edge"
    }
    if {abs($first - $low) > $position_tolerance || abs($last - $high) > $position_tolerance} {
        fail [format "%s: pins from %.3f to %.3f um, the map gives %s to %s" $name $first $last $low $high]
    }
    if {$edge eq $previous_edge && $first <= $previous_last} {
        fail "$datasheet line $number: $name is out of order along the $edge edge"
    }
    set previous_edge $edge
    set previous_last $last
}

# Supply straps
foreach row $supply_rows {
    lassign $row number net layer count strap_width low high pitch
    set boxes [expr {[dict exists $supply_boxes $net] ? [dict get $supply_boxes $net] : {}}]
    set layers  [lsort -unique [lmap box $boxes {lindex $box 0}]]
    set centres [lsort -real [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
    set widths  [lsort -unique [lmap box $boxes {format %.3f [expr {[lindex $box 3] - [lindex $box 1]}]}]]
    if {$layers ne [list $layer] || [llength $boxes] != $count || $widths ne [list [format %.3f $strap_width]]} {
        fail "$net: [llength $boxes] shapes on $layers of width $widths, the datasheet gives $count on $layer of $strap_width um"
        continue
    }
    set steps [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {format %.3f [expr {$b - $a}]}]]
    if {abs([lindex $centres 0] - $low) > $position_tolerance || abs([lindex $centres end] - $high) > $position_tolerance ||
        $steps ne [list [format %.3f $pitch]]} {
        fail [format "%s: straps from %.3f to %.3f um at steps %s, the datasheet gives %s to %s at %s" \
                  $net [lindex $centres 0] [lindex $centres end] $steps $low $high $pitch]
    }
}
puts [format "abstract      %.3f x %.3f um, %d signal pins" $width $height [dict size $lef_bits]]

# ============================================================================
# Ports of the interface, abstract, model and block
# ============================================================================
set liberty_bits {}
set cell [sta::find_liberty_cell fgu]
if {$cell eq "NULL" || $cell eq ""} {
    fail "$lib_path has no cell fgu"
    verdict
}
# The model writer makes a plain input of each supply port.
set port_iterator [$cell liberty_port_iterator]
while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
        set member_iterator [$port member_iterator]
        while {[$member_iterator has_next]} {
            dict set liberty_bits [[$member_iterator next] name] $direction
        }
        $member_iterator finish
    } elseif {![dict exists $supply_boxes [$port name]]} {
        dict set liberty_bits [$port name] $direction
    }
}
$port_iterator finish

set views [list abstract $lef_bits model $liberty_bits block $block_ports]
foreach {view view_bits} $views {
    set missing {}
    set extra {}
    set turned {}
    dict for {bit direction} $interface_bits {
        if {![dict exists $view_bits $bit]} {
            lappend missing $bit
        } elseif {[dict get $view_bits $bit] ne $direction} {
            lappend turned $bit
        }
    }
    dict for {bit direction} $view_bits {
        if {![dict exists $interface_bits $bit]} {
            lappend extra $bit
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] pins of $interface_doc missing in the $view, first [lindex $missing 0]"
    }
    if {[llength $extra]} {
        fail "[llength $extra] pins of the $view not in $interface_doc, first [lindex $extra 0]"
    }
    if {[llength $turned]} {
        fail "[llength $turned] pins of the $view have another direction, first [lindex $turned 0]"
    }
}
set unmapped {}
foreach bit [dict keys $interface_bits] {
    if {![dict exists $mapped $bit]} {
        lappend unmapped $bit
    }
}
if {[llength $unmapped]} {
    fail "[llength $unmapped] pins missing in the pin map of $datasheet, first [lindex $unmapped 0]"
}

# The abstract's shapes must be those of the block.
dict for {bit boxes} $block_pins {
    set lef_shapes {}
    if {[dict exists $lef_boxes $bit]} {
        set lef_shapes [dict get $lef_boxes $bit]
    } elseif {[dict exists $supply_boxes $bit]} {
        set lef_shapes [dict get $supply_boxes $bit]
    }
    set wanted [lsort [lmap box $boxes {format "%s %.3f %.3f %.3f %.3f" {*}$box}]]
    set found  [lsort [lmap box $lef_shapes {format "%s %.3f %.3f %.3f %.3f" {*}$box}]]
    if {$wanted ne $found} {
        fail "$bit: the abstract has [llength $found] shapes unlike the block's [llength $wanted]"
    }
}
puts "ports         interface [dict size $interface_bits], abstract [dict size $lef_bits], model [dict size $liberty_bits], block [dict size $block_ports]"

# ============================================================================
# Figures of the model around the top
# ============================================================================
# The top clock nets have no wire, so a propagated clock reaches the block's
# clock pins at time 0 and each check and arc of the model appears on its
# own. The figures do not depend on the period.
foreach clock_port {clk ring_clk} {
    create_clock -name $clock_port -period 10000 [get_ports $clock_port]
}
set_propagated_clock [all_clocks]
sta::set_use_default_arrival_clock 1
set scene [sta::cmd_scene]

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc transition_name {mark} {
    return [dict get {^ rise v fall} $mark]
}

set model_figures {}
proc model_figure {kind port related transition value} {
    dict set ::model_figures [list $kind $port $related $transition] $value
}

foreach bit [dict keys $liberty_bits] {
    set lib_port [$cell find_liberty_port $bit]
    model_figure capacitance $bit "" "" [format %.4f [expr {[$lib_port capacitance $scene max] * 1e15}]]
}

foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set_input_delay 0 $port
    foreach transition {rise fall} {
        set margins {}
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained] || [$path_end target_clk_edge] eq "NULL"} {
                continue
            }
            set edge    [$path_end target_clk_edge]
            set related "[get_name [$edge clock]]/[transition_name [$edge transition]]"
            set data    [$path_end data_arrival_time]
            set latency [$path_end target_clk_delay]
            set check   [$path_end margin]
            if {[$path_end min_max] eq "max"} {
                set key [list setup $related]
                set margin [expr {$data - $latency + $check}]
            } else {
                set key [list hold $related]
                set margin [expr {$latency - $data + $check}]
            }
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                dict set margins $key $margin
            }
        }
        dict for {key margin} $margins {
            model_figure [lindex $key 0] $name [lindex $key 1] $transition [ps $margin]
        }
        foreach path_end [find_timing_paths -${transition}_from $port -to [all_outputs] -unconstrained \
                              -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            model_figure through [get_full_name [$path_end pin]] $name [transition_name [$path_end end_transition]] \
                [ps [$path_end data_arrival_time]]
        }
    }
    unset_input_delay $port
}

# With an ideal clock OpenSTA takes the block's clock tree arc off each
# clock-to-output arc, the late tree for late paths and the early one for
# early paths. The difference to the propagated clock gives the tree arcs
# as the top uses them, and it must be the same on every output.
proc output_arrivals {clock load_of} {
    set arrivals {}
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set_load [dict get $load_of $name] $port
        foreach transition {rise fall} {
            foreach side {max min} {
                set path_ends [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                                   -group_path_count 1 -endpoint_path_count 1]
                if {[llength $path_ends]} {
                    dict set arrivals [list $name $transition $side] [[lindex $path_ends 0] data_arrival_time]
                }
            }
        }
    }
    unset_output_delay -clock $clock [all_outputs]
    return $arrivals
}

set no_load {}
set sdc_load {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set no_load $name 0.0
    dict set sdc_load $name [expr {[dict exists $block_loads $name] ? [dict get $block_loads $name] : 0.0}]
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    unset_propagated_clock $clock
    set ideal [output_arrivals $clock $no_load]
    set_propagated_clock $clock
    set bare   [output_arrivals $clock $no_load]
    set loaded [output_arrivals $clock $sdc_load]

    set trees {}
    dict for {key arrival} $bare {
        lassign $key name transition side
        if {$side eq "max"} {
            model_figure clock_to_output $name $clock_name/rise $transition [ps $arrival]
            model_figure loaded_clock_to_output $name $clock_name/rise $transition [ps [dict get $loaded $key]]
        }
        if {$transition eq "rise" && [dict exists $ideal $key]} {
            dict lappend trees $side [ps [expr {$arrival - [dict get $ideal $key]}]]
        }
    }
    dict for {side values} $trees {
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$spread > $time_tolerance} {
            fail [format "%s: %s clock tree arc differs by %.3f ps between outputs" $clock_name $side $spread]
        }
        model_figure clock_tree $clock_name $side rise [lindex $values 0]
    }
}

# ============================================================================
# Model against block
# ============================================================================
proc allowed {key value} {
    lassign $key kind port related transition
    switch $kind {
        capacitance {
            return [expr {max($::cap_tolerance, $::cap_fraction * abs($value))}]
        }
        loaded_clock_to_output {
            set bare [list clock_to_output $port $related $transition]
            if {![dict exists $::block_figures $bare]} {
                return $::time_tolerance
            }
            return [expr {$::time_tolerance + $::loaded_fraction * abs($value - [dict get $::block_figures $bare])}]
        }
        default {
            return $::time_tolerance
        }
    }
}

set compared {}
set worst    {}
set keys [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]]
set report [open $out_dir/views_$corner.tsv w]
puts $report [join {kind port related transition block model difference} \t]
foreach key $keys {
    lassign $key kind port related transition
    set label "$kind $port [string trim "$related $transition"]"
    if {![dict exists $model_figures $key]} {
        fail "$label: the block has [dict get $block_figures $key], the model has no such figure"
        continue
    }
    if {![dict exists $block_figures $key]} {
        fail "$label: the model has [dict get $model_figures $key], the block has no such path"
        continue
    }
    set block_value [dict get $block_figures $key]
    set model_value [dict get $model_figures $key]
    set difference  [expr {$model_value - $block_value}]
    puts $report [join [list {*}$key $block_value $model_value [format %.4f $difference]] \t]
    dict incr compared $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $label]
    }
    if {abs($difference) > [allowed $key $block_value]} {
        fail [format "%s: model %.3f, block %.3f, off by %.3f" $label $model_value $block_value $difference]
    }
}
close $report

puts ""
puts [format "%-24s %8s %12s  %s" figure compared "worst off" "at"]
foreach kind {setup hold through clock_to_output loaded_clock_to_output clock_tree capacitance} {
    if {![dict exists $compared $kind]} {
        puts [format "%-24s %8d" $kind 0]
        continue
    }
    lassign [dict get $worst $kind] difference label
    puts [format "%-24s %8d %12.3f  %s" $kind [dict get $compared $kind] $difference $label]
}
foreach kind {setup hold clock_to_output clock_tree capacitance} {
    if {![dict exists $compared $kind]} {
        fail "no $kind figure compared"
    }
}

# ============================================================================
# Model figures by port group
# ============================================================================
# The worst of each group, for the datasheet. Setup and hold are the largest
# margins the model asks for, and the early clock-to-output is the block's.
set groups {
    pick_*        issue
    cmpl_*        completion
    lsu_ld_ready* {load ready}
    lsu_ld_*      {load return}
    lsu_st_*      {store data}
    ring_in_*     {ring in}
    ring_out_*    {ring out}
    scan_in*      {scan in}
    scan_en       {scan enable}
    scan_out*     {scan out}
    *rst_n        resets
    *clk          clocks
}
proc group_of {port} {
    foreach {pattern group} $::groups {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return other
}

set group_figures {}
foreach {key value} [concat $model_figures $block_info] {
    lassign $key kind port
    if {$kind in {clock_tree mean_clock_tree}} {
        continue
    }
    set cell [list [group_of $port] $kind]
    if {$kind eq "min_clock_to_output"} {
        set keep [expr {![dict exists $group_figures $cell] || $value < [dict get $group_figures $cell]}]
    } else {
        set keep [expr {![dict exists $group_figures $cell] || $value > [dict get $group_figures $cell]}]
    }
    if {$keep} {
        dict set group_figures $cell $value
    }
}

set columns {setup hold min_clock_to_output clock_to_output loaded_clock_to_output capacitance}
set summary [open $out_dir/views_groups_$corner.tsv w]
puts $summary [join [list group {*}$columns] \t]
puts ""
puts [format "%-12s %8s %8s %8s %8s %8s %8s" group setup hold "min out" "out" "loaded" "cap fF"]
foreach {pattern group} $groups {
    set row {}
    foreach column $columns {
        lappend row [expr {[dict exists $group_figures [list $group $column]] ? [dict get $group_figures [list $group $column]] : "-"}]
    }
    puts $summary [join [list $group {*}$row] \t]
    puts [format "%-12s %8s %8s %8s %8s %8s %8s" $group {*}$row]
}
close $summary

puts ""
puts [format "%-12s %8s %8s %8s %8s" clock "cap fF" "tree min" "tree max" "mean"]
foreach clock {clk ring_clk} {
    set row {}
    foreach key [list [list capacitance $clock "" ""] [list clock_tree $clock min rise] \
                     [list clock_tree $clock max rise] [list mean_clock_tree $clock "" rise]] {
        lappend row [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] :
                           [dict exists $block_info $key] ? [dict get $block_info $key] : "-"}]
    }
    puts [format "%-12s %8s %8s %8s %8s" $clock {*}$row]
}

verdict
