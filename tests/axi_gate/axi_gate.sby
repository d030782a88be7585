# ============================================================================
# axi_gate.sby : AXI reset gate rules, proved and on bad RTL
# ============================================================================

[tasks]
cover       good
pdr         good proof
induction   good proof
bad_stretch bad
bad_reset   bad

[options]
cover: mode cover
proof: mode prove
bad: mode prove
multiclock on
timeout 840
induction: depth 40
bad: depth 60
cover: depth 80

[engines]
cover: smtbmc yices
pdr: abc pdr
induction: smtbmc yices
bad: smtbmc yices

[script]
read_slang --top axi_gate_top bme_sync.sv bme_sync_phased.sv bme_clock_mux.sv top_clkrst.sv top_axi.sv axi_gate_top.sv
prep -top axi_gate_top

# core_clk's toggle flop moves to the solver's own step
formalff -clk2ff w:formal_step %co1:+[CLK] t:* %i
select -assert-count 1 t:$ff

[files]
tests/axi_gate/axi_gate_top.sv
rtl/bme_sync.sv
rtl/bme_sync_phased.sv
rtl/bme_clock_mux.sv
rtl/top_axi.sv
good: rtl/top_clkrst.sv
bad_stretch: build/axi_gate/rtl_stretch/top_clkrst.sv
bad_reset: build/axi_gate/rtl_reset/top_clkrst.sv
