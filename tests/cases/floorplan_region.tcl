read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The matcher's cells moved to the west end of the core, out of the CAM
# region.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match u_matcher.* [$inst getName]]} {
        $inst setLocation [$core xMin] [[$inst getBBox] yMin]
    }
}

write_db $::env(CASE_OUTPUT)
