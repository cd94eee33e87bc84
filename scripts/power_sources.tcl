# POWER FEED POINTS
# Prints the [power] sources of signoff/staysail_awb.toml: the chip's grid
# meets the block's vertical M9 strap pins where they reach the north and
# south die edges, so each strap pin is fed at both of its ends, 1 um
# inside the die. The grid also writes a short stub pin at each end of a
# strap; the full-length pin covers it, so stubs give no points of their
# own. Run on the final database:
#   SOURCES_ODB=build/final/staysail_awb.odb openroad -no_init -exit scripts/power_sources.tcl
set layer M9
set inset 1.0
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "no $net block pin" }
    set points {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[$box yMax] - [$box yMin] < 10 * $dbu} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y [list [expr {[$box yMin] / double($dbu) + $inset}] [expr {[$box yMax] / double($dbu) - $inset}]] {
                lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
            }
        }
    }
    if {![llength $points]} { error "$net has no full-length $layer pin" }
    puts "sources.$net = \[[join $points {, }]\]"
}
