[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 16

[engines]
smtbmc yices

[script]
read -formal rxb_reset_sync.sv
read -formal reset_sync_proof.sv
prep -top reset_sync_proof

[files]
rxb_reset_sync.sv
reset_sync_proof.sv
