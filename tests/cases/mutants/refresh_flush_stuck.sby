# refresh_flush_stuck.patch applied to a copy of the RTL in build/mutant
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top refresh_flush_proof pcs_pkg.sv pcs_rate_ctrl.sv pcs_refresh.sv refresh_flush_proof.sv
prep -top refresh_flush_proof
chformal -remove c:*refresh_was_wanted

[files]
build/mutant/rtl/pcs_pkg.sv
build/mutant/rtl/pcs_rate_ctrl.sv
build/mutant/rtl/pcs_refresh.sv
tests/cases/mutants/refresh_flush_proof.sv
