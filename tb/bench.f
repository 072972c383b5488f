tb/ssq_ref_model.sv
tb/ssq_bench_if.sv
tb/ssq_bench_pkg.sv
tb/ssq_axi_mem.sv
tb/tb_alwar_ssq.sv
