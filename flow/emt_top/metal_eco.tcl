# Release 1.2 in metal: CONTROL at 0x15 in the register port, its bit through two flops onto clk,
# and the error of a hit masked by it at both lanes' result registers. Every gate is a spare of
# the register port's or the reorder buffers' clusters, and the flops are spare scan flops that
# already sit on the ungated clock of their area and in a chain.
set_routing_layers -signal M2-M7 -clock M4-M7

# The net that an input port's buffers hand to the logic.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(input|hold)[0-9]+$} [$inst getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The net ahead of an output port's buffer.
proc port_source {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    error "metal ECO: no buffer drives $name"
}

# The clock port behind a flop, through the tree's buffers and inverters.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
}

# The spare flop nearest to the cells given that is on the given clock and does not end a chain.
# A synchronizer stage must not end one.
proc spare_flop {clock near} {
    global used
    set passed {}
    while {1} {
        set flop [eco_spare SDFH* $near]
        set out [[$flop findITerm QN] getNet]
        set ends_chain [llength [$out getBTerms]]
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [string match output* [[$iterm getInst] getName]]} {
                set ends_chain 1
            }
        }
        if {[clock_port_of $flop] eq $clock && !$ends_chain} break
        lappend passed [$flop getName]
    }
    foreach name $passed {
        set index [lsearch -exact $used $name]
        set used [lreplace $used $index $index]
        [[ord::get_db_block] findInst $name] setDoNotTouch 1
    }
    return $flop
}

proc gate {master near inputs output_name} {
    set cell [eco_spare $master $near]
    foreach {pin net} $inputs {
        eco_connect $cell $pin $net
    }
    set output [eco_new_net $output_name]
    eco_connect $cell Y $output
    return $output
}

# register port signals
lassign [lmap bit {0 1 2 3 4 5} {port_net reg_addr\[$bit\]}] a0 a1 a2 a3 a4 a5
set request [port_net reg_req]
set write [port_net reg_write]
set write_data [port_net reg_wdata\[0\]]
set ack [port_source reg_ack]
set state_n0 [eco_net_of [eco_inst {u_regport.state\[0\]$*}] QN]
set state_n1 [eco_net_of [eco_inst {u_regport.state\[1\]$*}] QN]
set register_reset [eco_net_of [eco_inst {u_reg_rst_sync.stage\[1\]$*}] QN]
set core_reset [eco_net_of [eco_inst {u_rst_sync.stage\[1\]$*}] QN]
set read_flop [eco_inst {u_regport.reg_rdata\[0\]$*}]
set port [list [eco_inst {u_regport.reg_ack$*}] $read_flop]

# A new access to 0x15 (01_0101): a request, no acknowledge in its cycle and the port idle.
set high_a4_a2 [gate NAND2x* $port [list A $a4 B $a2] eco_decode_a4_a2]
set high_a0_request [gate NAND2x* $port [list A $a0 B $request] eco_decode_a0_request]
set low_a5_a3 [gate NOR2x* $port [list A $a5 B $a3] eco_decode_a5_a3]
set low_a1_ack [gate NOR2x* $port [list A $a1 B $ack] eco_decode_a1_ack]
set busy [gate NAND2x* $port [list A $state_n0 B $state_n1] eco_decode_busy]
set high [gate NOR2x* $port [list A $high_a4_a2 B $high_a0_request] eco_decode_high]
set low_n [gate NAND2x* $port [list A $low_a5_a3 B $low_a1_ack] eco_decode_low_n]
set low_idle [gate NOR2x* $port [list A $low_n B $busy] eco_decode_low_idle]
set access_n [gate NAND2x* $port [list A $high B $low_idle] eco_access_n]
set access [gate INVx* $port [list A $access_n] eco_access]

# CONTROL: written with reg_wdata[0] in the access cycle, cleared by the register reset
set control_flop [spare_flop reg_clk $port]
set control_n [eco_net_of $control_flop QN]
set control [gate INVx* [list $control_flop] [list A $control_n] eco_control]
set write_n [gate NAND2x* $port [list A $access B $write] eco_write_n]
set write_select [gate INVx* $port [list A $write_n] eco_write]
set next_n [gate AOI22x* [list $control_flop] \
    [list A1 $write_select A2 $write_data B1 $write_n B2 $control] eco_control_next_n]
set control_next [gate NOR2x* [list $control_flop] [list A $next_n B $register_reset] eco_control_next]
eco_connect $control_flop D $control_next

# read data bit 0: the old next state, or CONTROL on a read of 0x15 out of reset
set read_select [gate NOR2x* [list $read_flop] [list A $access_n B $write] eco_read]
set control_live [gate NOR2x* [list $read_flop] [list A $control_n B $register_reset] eco_control_live]
set old_read [eco_net_of $read_flop D]
set read_n [gate AOI21x* [list $read_flop] [list A1 $read_select A2 $control_live B $old_read] eco_read_n]
set read_next [gate INVx* [list $read_flop] [list A $read_n] eco_read_next]
eco_connect $read_flop D $read_next

# two-flop synchronizer onto clk, cleared by the core reset, beside the reorder buffers
set error_flops [list [eco_inst {u_rob0.res_error$*}] [eco_inst {u_rob1.res_error$*}]]
set first [spare_flop clk $error_flops]
set first_next [gate NOR2x* [list $first] [list A $control_n B $core_reset] eco_sync_first]
eco_connect $first D $first_next
set second [spare_flop clk [list $first]]
set second_next [gate NOR2x* [list $second] [list A [eco_net_of $first QN] B $core_reset] eco_sync_second]
eco_connect $second D $second_next
set mask_n [eco_net_of $second QN]

# Each lane's result register: the error is dropped where the hit and the mask are both 1, on
# a release. The result valid's next state is the release out of reset, so a held result
# keeps its error.
foreach lane {0 1} {
    set error_flop [eco_inst "u_rob$lane.res_error\$*"]
    set hit_next [eco_net_of [eco_inst "u_rob$lane.res_hit\$*"] D]
    set release [eco_net_of [eco_inst "u_rob$lane.res_valid\$*"] D]
    set old_error [eco_net_of $error_flop D]
    set kept_n [gate NAND2x* [list $error_flop] [list A $hit_next B $release] eco_lane${lane}_hit_release_n]
    set error_n [gate OAI21x* [list $error_flop] [list A1 $kept_n A2 $mask_n B $old_error] eco_lane${lane}_error_n]
    set error_next [gate INVx* [list $error_flop] [list A $error_n] eco_lane${lane}_error_next]
    eco_connect $error_flop D $error_next
}
