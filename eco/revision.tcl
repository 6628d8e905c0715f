# REVISION register, gate-level patch

# Register and word
# The read data register loads through a multiplexer at D that feeds its own output back, and its flops hold the
# RTL's value, not its complement, so D carries the next value and an unused word already loads 0. The decode of
# word 9 is therefore ORed into the bits of 0x00000103 that read 1, and it is qualified by the load enable, since an
# OR into a holding register would set it. The ECO stage finds the load enable from the register's multiplexers,
# and the equivalence check of the routed ECO against the patched RTL proves the patched function.
set eco_register {
    name  {u_regs.access_rdata[%d]$_DFFE_PP_}
    width 32
}

# Existing signals by query
# The word flops drive only QN, so each of these nets carries an inverted word bit.
set eco_signals {
    word_0_n {output {u_cdc.access_word[0]$_DFFE_PP_} QN}
    word_1_n {output {u_cdc.access_word[1]$_DFFE_PP_} QN}
    word_2_n {output {u_cdc.access_word[2]$_DFFE_PP_} QN}
    word_3_n {output {u_cdc.access_word[3]$_DFFE_PP_} QN}
    word_4_n {output {u_cdc.access_word[4]$_DFFE_PP_} QN}
    word_5_n {output {u_cdc.access_word[5]$_DFFE_PP_} QN}
    load     {load_enable}
    next_0   {input {u_regs.access_rdata[0]$_DFFE_PP_} D}
    next_1   {input {u_regs.access_rdata[1]$_DFFE_PP_} D}
    next_8   {input {u_regs.access_rdata[8]$_DFFE_PP_} D}
}

# Gates: role, master, inputs, output
# Word 9 is 001001 in binary: bits 0 and 3 high, bits 1, 2, 4 and 5 low.
set eco_gates {
    decode_0_3  NOR2x1_ASAP7_75t_R  {A word_0_n B word_3_n}                        revision_bits_0_3
    decode_1_2  NAND2x1_ASAP7_75t_R {A word_1_n B word_2_n}                        revision_any_1_2
    decode_4_5  NAND2x1_ASAP7_75t_R {A word_4_n B word_5_n}                        revision_any_4_5
    decode_low  NOR2x1_ASAP7_75t_R  {A revision_any_1_2 B revision_any_4_5}        revision_low_1_2_4_5
    decode_word AND2x2_ASAP7_75t_R  {A revision_bits_0_3 B revision_low_1_2_4_5}   revision_word
    decode_read AND2x2_ASAP7_75t_R  {A revision_word B load}                       revision_read
    set_bit_0   OR2x2_ASAP7_75t_R   {A next_0 B revision_read}                     revision_next_0
    set_bit_1   OR2x2_ASAP7_75t_R   {A next_1 B revision_read}                     revision_next_1
    set_bit_8   OR2x2_ASAP7_75t_R   {A next_8 B revision_read}                     revision_next_8
}

# Pins moved to new nets
set eco_rewire {
    {u_regs.access_rdata[0]$_DFFE_PP_} D revision_next_0
    {u_regs.access_rdata[1]$_DFFE_PP_} D revision_next_1
    {u_regs.access_rdata[8]$_DFFE_PP_} D revision_next_8
}
