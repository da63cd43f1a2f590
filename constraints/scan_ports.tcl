# scan chains by clock domain, as scan_in and scan_out bit numbers. The core gets
# ceil(core flip-flops / 600) chains, 14 at 8,316 flip-flops.
set scan_chain_domains {
    lane_i {0}
    lane_q {1}
    tx {2}
    ring {3}
    core {4 5 6 7 8 9 10 11 12 13 14 15 16 17}
}

proc scan_port_names {prefix bits} {
    set names {}
    foreach bit $bits { lappend names "$prefix\[$bit\]" }
    return $names
}
