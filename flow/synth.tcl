# ============================================================================
# synth.tcl   Yosys synthesis of fgu to ASAP7 SS cells
# ============================================================================
yosys -import
source flow/platform.tcl
source flow/settings.tcl

# Some Yosys passes order objects by memory address, which worker threads
# change from run to run. One thread keeps a rebuild identical.
set ::env(YOSYS_MAX_THREADS) 1

set top       fgu
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/lib

# ============================================================================
# Libraries
# ============================================================================
# ABC reads no compressed Liberty, so the SS views are unpacked into the build.
set map_libs {}
foreach lib [kit_libs SS {LVT RVT}] {
    if {[file extension $lib] eq ".gz"} {
        set plain $build_dir/lib/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $plain
        set lib $plain
    }
    lappend map_libs $lib
}
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

foreach lib [kit_libs SS {RVT LVT SLVT}] {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# ============================================================================
# Elaboration
# ============================================================================
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# Units stay whole modules through mapping and everything inside them is
# flattened. Their cells then keep the unit's instance path in the flat netlist.
set units {}
foreach unit {fgu_issue fgu_bypass fgu_regfile fgu_complete fgu_fmul fgu_fadd fgu_gmul fgu_gadd fgu_ring fgu_counters} {
    foreach path [tee -q -s result.string select -list $top/t:*${unit}*] {
        lappend units $unit [lindex [split $path /] end]
        setattr -set keep_hierarchy 1 $path
    }
}

synth -top $top -flatten -run begin:fine

# ============================================================================
# Generic mapping
# ============================================================================
# Carry chains become Kogge-Stone prefix trees ahead of ABC.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Flops take the name of the register they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ============================================================================
# Cell mapping
# ============================================================================
dfflibmap {*}$liberty_args {*}$dont_use_args
opt -fast

# Each cone output is taken to drive about four buffer inputs.
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load 3.9"
close $handle

# The target leaves room for clock-to-output, setup, uncertainty and derate.
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean

# ============================================================================
# Flat netlist
# ============================================================================
# Mapped cells get public names before flattening, so every cell keeps its
# unit's instance path, which the floorplan guides rely on. The numbers follow
# storage order, which splitnets leaves in address order. Sorting by name
# first gives the same numbers on every run.
sort
yosys rename -enumerate
setattr -unset keep_hierarchy $top/*
flatten

# Kept nets only steer ABC. Once mapped, their aliases would each cost a buffer.
setattr -unset keep w:*
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
sort
opt_clean -purge
insbuf -buf {*}$port_buffer
check -assert

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ============================================================================
# Report by unit
# ============================================================================
proc cell_stat {selection} {
    set text [tee -q -s result.string stat {*}$::liberty_args -liberty $::macro_lib $selection]
    regexp {(\d+)\s+\S+\s+cells} $text -> cells
    regexp {Chip area for [^:]*: ([0-9.]+)} $text -> area
    return [list $cells $area]
}

set handle [open $build_dir/1_synth_units.txt w]
foreach {unit path} $units {
    puts $handle "$unit $path"
}
close $handle

lassign [cell_stat $top] total_cells total_area
set handle [open $build_dir/1_synth.rpt w]
puts $handle [format "%-14s %-12s %8s %10s" unit instance cells "area um2"]
set rest_cells $total_cells
set rest_area  $total_area
foreach {unit path} $units {
    lassign [cell_stat "$top/$path.*"] cells area
    puts $handle [format "%-14s %-12s %8d %10.1f" $unit $path $cells $area]
    set rest_cells [expr {$rest_cells - $cells}]
    set rest_area  [expr {$rest_area - $area}]
}
puts $handle [format "%-14s %-12s %8d %10.1f" "top level" "" $rest_cells $rest_area]
puts $handle [format "%-14s %-12s %8d %10.1f" "total" "" $total_cells $total_area]
close $handle
puts [exec cat $build_dir/1_synth.rpt]
