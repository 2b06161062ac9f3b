# Power units of each level

# Registers, clock gates, macros and output ports are matched by full name,
# first match first. Logic, repeaters and hold buffers take the units of the
# registers, gates, macros and ports that they drive. The clock network is
# a unit of its own, and anything matched by no pattern goes to the last
# unit, which has none.
set power_units {
    epc_tile {
        {"G column"        {^column\.entry\[[0-9]+\]\.gram}}
        {"V column"        {^column\.entry\[[0-9]+\]\.vector}}
        {"MAC unit 0"      {^unit\[0\]\.}}
        {"MAC unit 1"      {^unit\[1\]\.}}
        {"APPLY buffers"   {^(own_p|own_q|other_p|other_q|x_p_even|x_p_odd|x_q|v_p_even|v_p_odd|v_q|own_coef|previous_coef|keep_)}}
        {"port registers"  {^(bcast_|data_q|op_hot|idx_q|sel_q|index_q|ring_valid_q|ring_idx_q|ring_tag_q|ring_data_q|ring_in_|pair_valid_q|pair_data_q|pair_in_|gather_|ring_out_|pair_out_|scan_out)}}
        {"control"         {}}
    }
    epc_top {
        {"CORDIC unit"                   {^u_sequencer\.u_cordic\.}}
        {"divider"                       {^u_sequencer\.u_divider\.}}
        {"sequencer"                     {^u_sequencer\.}}
        {"registers"                     {^(u_registers\.|u_reset_sync\.|ahb_)}}
        {"link ports"                    {^(u_up_|u_dn_|up_|dn_)}}
        {"row ports"                     {^(u_chan_port\.|u_prec_port\.|chan_|prec_)}}
        {"strip control and SRAM ports"  {}}
    }
}
