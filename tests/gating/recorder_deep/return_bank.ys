# ------------------------------------------------------------------
# return_bank.ys   Registers clocked by the return gate
# ------------------------------------------------------------------

# Aliases are taken along, because a cell may name the gated clock or the
# return register by another wire of the same net.
flatten
select -set return_clock w:recorder.g_deep.clk_return %a
select -set on_gate @return_clock %x:+[CLK] t:$*ff* %i
select -set bank w:recorder.g_deep.log_return %a %x:+[Q] t:$*ff* %i

# Bank present, nothing else on the gate, and no bank bit off it
select -assert-any @bank
select -assert-none @on_gate @bank %d
select -assert-none @bank @on_gate %d
