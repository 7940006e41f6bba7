# Scan replacement, done by hand and before the grid since OpenROAD's scan_replace crashes on IHP once the grid exists.
# Every flip-flop becomes its scan twin under its own name, and place.tcl stitches the chains.
source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
    error "port scan_en is missing"
}
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable connect $enable_net
}

set pairs [scan_pairs]
set replaced 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $pairs $plain]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $pairs $plain]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} {
            error "[$twin getName] has no pin $pin"
        }
        $target connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr replaced
}

set left {}
foreach inst [$block getInsts] {
    if {[dict exists $pairs [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left] > 0} {
    error "flip-flops left without scan: [lrange $left 0 9]"
}
puts "Scan: $replaced flip-flops replaced by their scan twins"
write_stage scan
