# Copy of a database with 30% of its logic cells moved to SLVT, two points
# above the specification's limit, for the cell report to reject.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr seen
    if {$swapped >= 0.30 * $seen || ![regexp {^(.*)_ASAP7_75t_L$} $name -> cell]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped of $seen cells to SLVT"
write_db $::env(OUTPUT)
