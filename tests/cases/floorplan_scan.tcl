read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The scan input of the first flop on chain 0 comes loose. The port
# reaches it through its port buffer and any hold buffers.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set loosened 0
while {!$loosened && $net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            $iterm disconnect
            set loosened 1
            break
        }
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net $next
}
if {!$loosened} {
    error "no scan input found behind scan_in\[0\]"
}

write_db $::env(CASE_OUTPUT)
