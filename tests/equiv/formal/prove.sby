# ============================================================================
# prove.sby : unbounded proof of the miter, PDR or k-induction
# ============================================================================

[tasks]
pdr
induction

[options]
mode prove
timeout 1800
induction: depth 40

[engines]
pdr: abc pdr
induction: smtbmc yices

[script]
read_rtlil miter.il
prep -top formal_miter

[files]
miter.il
