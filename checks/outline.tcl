# Outline record of a block: die, core, rows, macros, pins and power grid, in database units
#   sourced by flow/fast/outline_write.tcl, which records release 1.3's, and checks/floorplan_check.tcl,
#   which compares a design with the record

package require sha256

proc outline_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    }
    sha2::sha256 -hex [join [lsort $rows] "\n"]
}

proc outline_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend macros [list [$inst getName] $x $y [$inst getOrient]]
    }
    lsort $macros
}

proc outline_pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $pins
}

# Every shape of the supply nets' special wiring; empty before the power grid is built
proc outline_grid {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    set layer [expr {$via ne "NULL" ? [$via getName] : [[$sbox getBlockVia] getName]}]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                lappend shapes [list [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    if {![llength $shapes]} { return "" }
    sha2::sha256 -hex [join [lsort $shapes] "\n"]
}

proc outline_record {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    dict create \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        rows [outline_rows $block] \
        macros [outline_macros $block] \
        pins [outline_pins $block] \
        grid [outline_grid $block]
}
