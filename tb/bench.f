tb/models/pwe_sram_model.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram7_2048x39.sv
tb/pwe_ref_model.sv
tb/pwe_tb_stream.sv
+incdir+tb
tb/goldeneye_pwe_tb.sv
