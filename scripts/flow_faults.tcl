# Faulty copies of a stage database

read_db $::env(FAULT_DB)
set block [[[ord::get_db] getChip] getBlock]
set sram [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] 0]

switch $::env(FAULT) {
    macro {
        # Move the first SRAM one database unit east, off the grid
        lassign [$sram getLocation] x y
        $sram setPlacementStatus PLACED
        $sram setLocation [expr {$x + 1}] $y
        $sram setPlacementStatus FIRM
        puts "fault: moved [$sram getName] off the grid"
    }
    supply {
        # Disconnect the array supply of the first SRAM
        [$sram findITerm VDDARRAY!] disconnect
        puts "fault: disconnected [$sram getName]/VDDARRAY!"
    }
    default { error "fault: unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_DB)
