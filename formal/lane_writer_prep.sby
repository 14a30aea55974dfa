# Writer job preparation proof

[tasks]
prove
wrong
unheld

[options]
mode prove
depth 8
wrong: expect fail
unheld: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang -I. elv_pkg.sv elv_sync2.sv lane_vault_jobs.sv lane_writer.sv lane_writer_prep.sv --top lane_writer_prep
wrong: read_slang -I. -DWRONG elv_pkg.sv elv_sync2.sv lane_vault_jobs.sv lane_writer.sv lane_writer_prep.sv --top lane_writer_prep
unheld: read_slang -I. -DUNHELD elv_pkg.sv elv_sync2.sv lane_vault_jobs.sv lane_writer.sv lane_writer_prep.sv --top lane_writer_prep

prep -top lane_writer_prep

# Drop the writer's own report check, which needs the vault port that this proof leaves free
select -assert-count 1 lane_writer_prep/t:$check a:src=lane_writer.sv:406* %i
chformal -remove lane_writer_prep/t:$check a:src=lane_writer.sv:406* %i

[files]
../rtl/common/elv_pkg.sv
../rtl/common/elv_sync2.sv
../rtl/lane/lane_vault_jobs.sv
../rtl/lane/lane_writer.sv
lane_writer_prep.sv
