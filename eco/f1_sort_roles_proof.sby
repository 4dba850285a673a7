# =============================================================================
# f1_sort_roles_proof.sby  Proof of the sort's set roles and load handshake
# =============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 4

[engines]
smtbmc yices

[script]
read_slang kmb_pkg.sv clock_gate.sv radix_sort.sv f1_sort_roles_proof.sv --top sort_roles_proof
prep -top sort_roles_proof

[files]
../rtl/kmb_pkg.sv
../rtl/clock_gate.sv
../rtl/radix_sort.sv
f1_sort_roles_proof.sv
