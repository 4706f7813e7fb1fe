# rows stop at the macro keep-outs
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Row pieces under 14 um, in the pockets beside the register-file columns, would get no well tap, so they are
# removed before the taps go in.
set least [ord::microns_to_dbu 14.0]
set removed 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $least} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "tapcell: $removed rows under 14 um removed"

# well taps every 25 um along the rows, so no cell is over 15 um from one
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
