-f rtl/files.f
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/tme_tb_pkg.sv
tb/tme_ref_pkg.sv
tb/tme_stim_pkg.sv
tb/tme_tb.sv
