# ============================================================================
# clock_report_scan_enable.tcl   Scan-enable tree taken out
# ============================================================================
# Every SE pin is moved onto the port's own net, as if no tree had been
# built, so the far pins break the slew bar.
set port_net [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] eq $port_net} {
        continue
    }
    $pin disconnect
    $pin connect $port_net
    incr moved
}
puts "bad case: $moved SE pins moved onto the scan_en port net"
