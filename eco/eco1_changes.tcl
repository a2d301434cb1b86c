# ECO 1, release 1.1: counter saturation flag on release 1.0's finished core
#
#     {add INSTANCE MASTER NEAR}       new cell, placed beside NEAR
#     {register INSTANCE MASTER NEAR}  new scan register; the stage gives it
#                                      clock, reset, scan enable and a chain place
#     {net NAME}                       new net
#     {connect INSTANCE PIN NET}       the pin moves onto NET, a net name or
#                                      INSTANCE/PIN for the net now on that pin
#
# Registers take the names that synthesis gives them in the patched RTL,
# so the equivalence check pairs them. Other new cells and nets start with
# eco1_, each gate as NAME_gate on its output net NAME.

proc cell_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc pin_of {name pin} {
    return "[cell_name $name]/$pin"
}

set eco_changes {}

proc change {args} {
    lappend ::eco_changes $args
}

# A gate NAME_gate driving the new net NAME. Instance and net names must
# differ, or the netlist can't be read back.
proc gate {name master near inputs output} {
    set instance ${name}_gate
    change add $instance $master [cell_name $near]
    foreach {pin net} $inputs {
        change connect $instance $pin $net
    }
    change net $output
    change connect $instance [dict get $::gate_outputs $master] $output
}

set gate_outputs {
    sg13g2_and2_1 X sg13g2_and3_1 X sg13g2_and4_1 X sg13g2_or2_1 X sg13g2_or4_1 X
    sg13g2_a21o_1 X sg13g2_a22oi_1 Y sg13g2_nor2_1 Y sg13g2_nor2b_1 Y sg13g2_nor4_1 Y
    sg13g2_nand2_1 Y sg13g2_nand3_1 Y sg13g2_xor2_1 X sg13g2_mux2_1 X
}

# Clamp in each bank's add stage
# sum[32] of base_value + add_count. The count is at most 19, so the sum
# carries out exactly when base_value[31:5] is all ones and the low five
# bits carry. base_value is the D input of clear_data, and the increment
# qualifier the D input of result_increment.
for {set bank 0} {$bank < 8} {incr bank} {
    set unit "g_bank\[$bank\].u_bank.u_update"
    set near "$unit.result_value\[31\]\$_DFF_PN0_"
    set prefix eco1_bank${bank}
    set base {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend base [pin_of "$unit.clear_data\[$bit\]\$_DFF_PN0_" D]
    }
    set count {}
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend count [pin_of "$unit.add_count\[$bit\]\$_DFF_PN0_" Q]
    }

    # Carry out of the low five bits
    for {set bit 0} {$bit < 5} {incr bit} {
        gate ${prefix}_generate_$bit sg13g2_and2_1 $near \
            [list A [lindex $base $bit] B [lindex $count $bit]] ${prefix}_generate_$bit
    }
    for {set bit 1} {$bit < 5} {incr bit} {
        gate ${prefix}_propagate_$bit sg13g2_or2_1 $near \
            [list A [lindex $base $bit] B [lindex $count $bit]] ${prefix}_propagate_$bit
    }
    set carry ${prefix}_generate_0
    for {set bit 1} {$bit < 5} {incr bit} {
        gate ${prefix}_carry_$bit sg13g2_a21o_1 $near \
            [list A1 ${prefix}_propagate_$bit A2 $carry B1 ${prefix}_generate_$bit] ${prefix}_carry_$bit
        set carry ${prefix}_carry_$bit
    }

    # Upper bits all ones, with the increment qualifier
    set terms [concat [lrange $base 5 31] [list [pin_of "$unit.result_increment\$_DFF_PN0_" D]]]
    set groups {}
    for {set group 0} {$group < 7} {incr group} {
        set inputs [lrange $terms [expr {4 * $group}] [expr {4 * $group + 3}]]
        gate ${prefix}_ones_$group sg13g2_and4_1 $near \
            [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]] \
            ${prefix}_ones_$group
        lappend groups ${prefix}_ones_$group
    }
    gate ${prefix}_ones_low sg13g2_and4_1 $near \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]] \
        ${prefix}_ones_low
    gate ${prefix}_ones_high sg13g2_and3_1 $near \
        [list A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6]] ${prefix}_ones_high
    gate ${prefix}_clamp sg13g2_and3_1 $near \
        [list A ${prefix}_ones_low B ${prefix}_ones_high C $carry] ${prefix}_clamp

    set register [cell_name "$unit.result_saturated\$_DFF_PN0_"]
    change register $register sg13g2_sdfrbpq_1 [cell_name $near]
    change connect $register D ${prefix}_clamp
    change net ${prefix}_saturated
    change connect $register Q ${prefix}_saturated
}

# Register file
set flags_near {u_regfile.flags[3]$_DFF_PN0_}
set request_sync [pin_of {u_regfile.u_request_sync.stage2$_DFF_PN0_} Q]
set acknowledge [pin_of {u_regfile.acknowledge_toggle$_DFFE_PN0P_} Q]
set armed [pin_of {u_regfile.spi_armed$_DFFE_PN0P_} Q]
set write [pin_of {u_spi_target.request_write$_DFFE_PN0P_} Q]
set data [pin_of {u_spi_target.request_data[4]$_DFFE_PN0P_} Q]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [pin_of "u_spi_target.request_address\[$bit\]\$_DFFE_PN0P_" Q]
}

# Request decode for FLAGS (0x03) and IRQ_ENABLE (0x04)
gate eco1_request_pending sg13g2_xor2_1 $flags_near [list A $request_sync B $acknowledge] eco1_request_pending
gate eco1_request_active sg13g2_and2_1 $flags_near [list A eco1_request_pending B $armed] eco1_request_active
gate eco1_request_write sg13g2_and2_1 $flags_near [list A eco1_request_active B $write] eco1_request_write
gate eco1_request_read sg13g2_nor2b_1 $flags_near [list A $write B_N eco1_request_active] eco1_request_read
gate eco1_address_high sg13g2_nor4_1 $flags_near \
    [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] D [lindex $address 6]] eco1_address_high
gate eco1_address_low_3 sg13g2_and3_1 $flags_near \
    [list A eco1_address_high B [lindex $address 1] C [lindex $address 0]] eco1_address_low_3
gate eco1_address_flags sg13g2_nor2b_1 $flags_near \
    [list A [lindex $address 2] B_N eco1_address_low_3] eco1_address_flags
gate eco1_address_low_4 sg13g2_nor2_1 $flags_near \
    [list A [lindex $address 1] B [lindex $address 0]] eco1_address_low_4
gate eco1_address_enable sg13g2_and3_1 $flags_near \
    [list A eco1_address_high B [lindex $address 2] C eco1_address_low_4] eco1_address_enable

# flags[4]: set by any bank, cleared by a FLAGS write with bit 4; the set wins
gate eco1_saturated_low sg13g2_or4_1 $flags_near \
    [list A eco1_bank0_saturated B eco1_bank1_saturated C eco1_bank2_saturated D eco1_bank3_saturated] \
    eco1_saturated_low
gate eco1_saturated_high sg13g2_or4_1 $flags_near \
    [list A eco1_bank4_saturated B eco1_bank5_saturated C eco1_bank6_saturated D eco1_bank7_saturated] \
    eco1_saturated_high
gate eco1_saturated_any sg13g2_or2_1 $flags_near \
    [list A eco1_saturated_low B eco1_saturated_high] eco1_saturated_any
gate eco1_flag_keep sg13g2_nand3_1 $flags_near \
    [list A eco1_request_write B eco1_address_flags C $data] eco1_flag_keep
set flag_register [cell_name {u_regfile.flags[4]$_DFF_PN0_}]
change register $flag_register sg13g2_sdfrbpq_1 [cell_name $flags_near]
change net eco1_flag
change connect $flag_register Q eco1_flag
gate eco1_flag_next sg13g2_a21o_1 $flags_near \
    [list A1 eco1_flag A2 eco1_flag_keep B1 eco1_saturated_any] eco1_flag_next
change connect $flag_register D eco1_flag_next

# irq_enable[4]
set enable_near {u_regfile.irq_enable[3]$_DFFE_PN0P_}
set enable_register [cell_name {u_regfile.irq_enable[4]$_DFFE_PN0P_}]
gate eco1_enable_write sg13g2_and2_1 $enable_near \
    [list A eco1_request_write B eco1_address_enable] eco1_enable_write
change register $enable_register sg13g2_sdfrbpq_1 [cell_name $enable_near]
change net eco1_enable
change connect $enable_register Q eco1_enable
gate eco1_enable_next sg13g2_mux2_1 $enable_near \
    [list A0 eco1_enable A1 $data S eco1_enable_write] eco1_enable_next
change connect $enable_register D eco1_enable_next

# irq over five flags
# In release 1.0, irq_next is the output of _31267_, and its one load is
# _31268_, the compare with irq that drives both irq and irq_recent. The
# new term joins it there, so the old gates stay in use.
gate eco1_irq_saturated sg13g2_and2_1 {u_regfile.irq$_DFFE_PN0P_} [list A eco1_flag B eco1_enable] eco1_irq_saturated
gate eco1_irq_next sg13g2_or2_1 {u_regfile.irq$_DFFE_PN0P_} \
    [list A _31267_/Y B eco1_irq_saturated] eco1_irq_next
change connect _31268_ B eco1_irq_next

# read_data[4]: the old value, or flags[4] or irq_enable[4] on a read of theirs
set read_near {u_regfile.read_data[4]$_DFFE_PN0P_}
gate eco1_read_select sg13g2_a22oi_1 $read_near \
    [list A1 eco1_address_flags A2 eco1_flag B1 eco1_address_enable B2 eco1_enable] eco1_read_select
gate eco1_read_added sg13g2_nor2b_1 $read_near [list A eco1_read_select B_N eco1_request_read] eco1_read_added
gate eco1_read_next sg13g2_or2_1 $read_near [list A [pin_of $read_near D] B eco1_read_added] eco1_read_next
change connect [cell_name $read_near] D eco1_read_next
