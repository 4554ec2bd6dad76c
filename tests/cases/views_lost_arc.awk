# ============================================================================
# views_lost_arc.awk   Timing model with one check lost, one arc slowed
# ============================================================================
# The setup check of pick_valid is dropped, and the rising clock-to-output
# delays of cmpl_valid are raised by 10%, as a model written from another
# database or cut short in writing would show.

function flush_group() {
    if (!(pin == "pick_valid" && group ~ /timing_type : setup_rising;/))
        printf "%s", group
    else
        dropped++
    group = ""
    grouping = 0
}

/^ *pin\("/ {
    pin = $0
    sub(/^ *pin\("/, "", pin)
    sub(/"\).*/, "", pin)
}

/^ *timing\(\) \{/ {
    grouping = 1
    indent = index($0, "t")
}

pin == "cmpl_valid" && /^ *cell_rise\(/ {
    slowed_table = 1
}

slowed_table && /^ *values\(/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        number = substr(line, RSTART, RLENGTH) * 1.1
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", number)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    slowed_table = 0
    slowed++
}

{
    if (grouping) {
        group = group $0 "\n"
        if ($0 ~ /^ *\}$/ && index($0, "}") == indent)
            flush_group()
    } else {
        print
    }
}

END {
    if (dropped != 1 || slowed != 1) {
        print "views_lost_arc.awk: dropped " dropped + 0 " checks and slowed " slowed + 0 " tables" > "/dev/stderr"
        exit 1
    }
}
