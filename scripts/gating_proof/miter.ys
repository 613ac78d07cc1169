read_slang --ignore-assertions --top @module@ --top @module@_old old.sv bind.sv @rtl@/@module@.sv @rtl@/eq_clock_gate.sv @proof@/clock_gate_model.sv @proof@/sram_model.sv @proof@/reset_start.sv
opt_clean

# gated clocks to enables
formalff -declockgate
opt_clean
select -assert-none t:$dlatch*
select -assert-none t:$*ff* w:clk %co1:+[CLK] %d

# scan off, start in reset
add -input scan_en 1 @module@ @module@_old
delete -port @module@/w:scan_en @module@_old/w:scan_en
cd @module@
connect -set scan_en 1'b0
add -assume u_reset_start.start_in_reset
cd @module@_old
connect -set scan_en 1'b0
add -assume u_reset_start.start_in_reset
cd

# Registers without core_rst_n are cut into a shared present value and a compared next value,
# which stands for both sides powering up alike.
dffunmap
expose -evert-dff t:$dff w:u_reset_start.* %ci1 %d
# compared registers and macro pins
expose -shared -dff @cut@ w:* w:u_reset_start.* %d
expose -evert t:eq_sram
async2sync
formalff -clk2ff -assume
opt_clean
miter -equiv -flatten -make_assert @module@_old @module@ miter
hierarchy -top miter
write_rtlil miter.il
