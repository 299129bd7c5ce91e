# chain report and chain file
proc scan_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_scan_chains {build chains lines flop_total lockup_total notes} {
    file mkdir $build/reports
    set out [open $build/reports/scan_chains.txt w]
    puts $out "scan chains: [llength $chains], $flop_total flops, $lockup_total lockup latches"
    puts $out "parity odd means scan_out is the inverse of the bit shifted in"
    puts $out ""
    puts $out [format "%-6s %-7s %-24s %-8s %-6s %s" chain length domains lockups parity "first flop  last flop"]
    foreach line $lines { puts $out $line }
    puts $out ""
    foreach note $notes { puts $out $note }
    close $out

    set entries {}
    foreach chain $chains {
        set flop_list [join [lmap name [dict get $chain flops] {scan_json_string $name}] ",\n    "]
        set lockup_list [join [lmap lockup [dict get $chain lockups] {
            format "{\"name\": %s, \"before\": %d}" [scan_json_string [dict get $lockup name]] [dict get $lockup before]
        }] ", "]
        set domain_list [join [lmap domain [dict get $chain domains] {scan_json_string $domain}] ", "]
        lappend entries "  {\"index\": [dict get $chain index], \"scan_in\": [scan_json_string [dict get $chain scan_in]],\
 \"scan_out\": [scan_json_string [dict get $chain scan_out]], \"parity\": [dict get $chain parity],\
 \"domains\": \[$domain_list\], \"lockups\": \[$lockup_list\],\n   \"flops\": \[\n    $flop_list\]}"
    }
    set out [open $build/scan_chains.json w]
    puts $out "{\"chains\": \["
    puts $out [join $entries ",\n"]
    puts $out "\]}"
    close $out
}
