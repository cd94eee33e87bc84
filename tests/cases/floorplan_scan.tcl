read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The scan input of the first flop on chain 0 comes loose.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}

write_db $::env(CASE_OUTPUT)
