# Pin access points left out of a saved database.
#
# Pin access runs on several threads, and each cell pin that takes an access point is appended to that
# point's list of users as its thread gets there: the order of those lists, and how often a pin that was
# looked at again is listed, changed from run to run, and with them the database's bytes, while the layout
# stayed the same (run 029). The router computes them again, so a stage that ran pin access or routing
# drops them, in the order of the database, before it writes its result.
proc drop_pin_access {} {
    set block [ord::get_db_block]
    foreach iterm [$block getITerms] {
        $iterm clearPrefAccessPoints
    }
    set dropped 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr dropped
    }
    puts "Pin access: $dropped access points dropped before the database is written"
}
