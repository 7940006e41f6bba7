# Metal-only patch of release 1.2: STATUS.ECC_CORRECTED (bit 5) and ID bit 1, on the spare clusters
# spare_062 (APB inputs, pclk) and spare_014 (STATUS, clk). Only connections change, and no cell is
# added, moved or resized. Each changed net loses its wires, and eco/eco_route.tcl routes it again.
source flow/common.tcl

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set changed {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    lappend ::changed $name
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Move one pin onto a net, and note the nets on both sides
proc hook {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    # Spare gates and their ties are dont_touch, so that repair left them alone
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::changed [$old getName]
        $iterm disconnect
    }
    set net [find_net $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::changed $net_name
}

proc take_spare {spare name} {
    set inst [[ord::get_db_block] findInst $spare]
    if {$inst eq "NULL" || ![string match spare_* $spare]} {
        error "no spare $spare"
    }
    $inst rename $name
    puts "Spare $spare is now $name ([[$inst getMaster] getName])"
}

# New registers, named as in the RTL
take_spare spare_062_sdfrbpq_1_0 {apb_regs.bus_write_data\[5\]_reg}
take_spare spare_062_sdfrbpq_1_1 {apb_regs.request_data\[5\]_reg}
take_spare spare_014_sdfrbpq_1_0 {apb_regs.status\[5\]_reg}
set write_data {apb_regs.bus_write_data\[5\]_reg}
set request_data {apb_regs.request_data\[5\]_reg}
set status {apb_regs.status\[5\]_reg}

# Write data bit 5 from its port through a port buffer
hook spare_062_buf_4_0 A {apb_pwdata[5]}
new_net {apb_regs.apb_pwdata_buffered\[5\]}
hook spare_062_buf_4_0 X {apb_regs.apb_pwdata_buffered\[5\]}
hook $write_data D {apb_regs.apb_pwdata_buffered\[5\]}
new_net {apb_regs.bus_write_data\[5\]}
hook $write_data Q {apb_regs.bus_write_data\[5\]}

# Held copy, loaded on start_request. _00120_ is start_request inverted, as on bits 0 to 4.
new_net {apb_regs.request_data_next\[5\]}
hook spare_062_mux2_1_0 A0 {apb_regs.bus_write_data\[5\]}
new_net {apb_regs.request_data\[5\]}
hook spare_062_mux2_1_0 A1 {apb_regs.request_data\[5\]}
hook spare_062_mux2_1_0 S _00120_
hook spare_062_mux2_1_0 X {apb_regs.request_data_next\[5\]}
hook $request_data D {apb_regs.request_data_next\[5\]}
hook $request_data Q {apb_regs.request_data\[5\]}

# The two pclk registers have no reset: a spare inverter with its input tied low holds RESET_B at 1
new_net apb_regs.write_data_reset_off
hook spare_062_inv_1_0 Y apb_regs.write_data_reset_off
hook $write_data RESET_B apb_regs.write_data_reset_off
hook $request_data RESET_B apb_regs.write_data_reset_off
hook $write_data CLK clknet_4_9__leaf_pclk
hook $request_data CLK clknet_4_9__leaf_pclk

# STATUS bit 5 in clk: set by a corrected load (net17080 is ecc_corrected near the APB block), kept until
# a STATUS write with bit 5 while the write's clear enable is up (_00128_ is that enable inverted). The
# inverters are an XNOR and a NOR with their second inputs left tied low, since the cluster's inverters lie
# under Metal2 wires that leave their pins no access.
new_net {apb_regs.request_data_inverted\[5\]}
hook spare_014_xnor2_1_0 A {apb_regs.request_data\[5\]}
hook spare_014_xnor2_1_0 Y {apb_regs.request_data_inverted\[5\]}
new_net {apb_regs.status\[5\]}
hook $status Q {apb_regs.status\[5\]}
new_net {apb_regs.status_cleared\[5\]}
hook spare_014_o21ai_1_0 A1 {apb_regs.request_data_inverted\[5\]}
hook spare_014_o21ai_1_0 A2 _00128_
hook spare_014_o21ai_1_0 B1 {apb_regs.status\[5\]}
hook spare_014_o21ai_1_0 Y {apb_regs.status_cleared\[5\]}
new_net apb_regs.ecc_corrected_inverted
hook spare_014_nor2_1_0 A net17080
hook spare_014_nor2_1_0 Y apb_regs.ecc_corrected_inverted
new_net {apb_regs.status_next\[5\]}
hook spare_014_nand2_1_0 A {apb_regs.status_cleared\[5\]}
hook spare_014_nand2_1_0 B apb_regs.ecc_corrected_inverted
hook spare_014_nand2_1_0 Y {apb_regs.status_next\[5\]}
hook $status D {apb_regs.status_next\[5\]}
hook $status CLK clknet_leaf_88_clk_regs
hook $status RESET_B net15767

# Snapshot bit 5 takes STATUS bit 5 for STATUS reads. The mux keeps the UNCORRECTABLE term (_00263_)
# where _00231_ selects it and gives the STATUS term elsewhere; the CORRECTED term stays on the a22oi's
# other input. _00161_ is the CORRECTED select inverted. B1 of the a21oi stays tied low, so it is a NAND.
new_net {apb_regs.snapshot_status\[5\]}
hook spare_014_a21oi_1_0 A1 _00161_
hook spare_014_a21oi_1_0 A2 {apb_regs.status\[5\]}
hook spare_014_a21oi_1_0 Y {apb_regs.snapshot_status\[5\]}
new_net {apb_regs.snapshot_select\[5\]}
hook spare_014_mux2_1_0 A0 {apb_regs.snapshot_status\[5\]}
hook spare_014_mux2_1_0 A1 _00263_
hook spare_014_mux2_1_0 S _00231_
hook spare_014_mux2_1_0 X {apb_regs.snapshot_select\[5\]}
hook _21773_ B1 {apb_regs.snapshot_select\[5\]}

# ID bit 1: the old next value of apb_prdata[1] (_00073_), or the ID response term, whose inverse
# _00376_ already feeds the register of ID bits 20, 22, 26 and 30
new_net {apb_regs.prdata_next_inverted\[1\]}
hook spare_062_inv_4_0 A _00073_
hook spare_062_inv_4_0 Y {apb_regs.prdata_next_inverted\[1\]}
new_net {apb_regs.prdata_next\[1\]}
hook spare_062_nand2_1_0 A {apb_regs.prdata_next_inverted\[1\]}
hook spare_062_nand2_1_0 B _00376_
hook spare_062_nand2_1_0 Y {apb_regs.prdata_next\[1\]}
hook {apb_regs.apb_prdata\[1\]_reg} D {apb_regs.prdata_next\[1\]}

# Scan: each new register joins a chain of its domain, with SCE from a scan_en tree leaf behind the delay
# line. pclk chain: hold buffer hold19215, write data, request data, bus_address[5]. clk chain: status[4],
# status[5], snapshot[1].
hook $write_data SCE net18026
hook $request_data SCE net18026
hook $write_data SCD net19212
hook $request_data SCD {apb_regs.bus_write_data\[5\]}
hook {apb_regs.bus_address\[5\]_reg} SCD {apb_regs.request_data\[5\]}
hook $status SCE net18029
hook $status SCD {apb_regs.status\[4\]}
hook {apb_regs.snapshot\[1\]_reg} SCD {apb_regs.status\[5\]}

# Changed nets lose their wires. eco/eco_hold.py checks that none of them had any above Metal3.
set changed [lsort -unique $changed]
set list [open $out_dir/eco_changed_nets.txt w]
foreach name $changed {
    set net [find_net $name]
    if {[$net isSpecial]} {
        error "changed net $name is a supply net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
}
close $list
puts "Patch: [llength $changed] nets changed, listed in $out_dir/eco_changed_nets.txt"

write_db $out_dir/eco_patch.odb
write_def $out_dir/eco_patch.def
