include = "signoff/fge.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fge/1_synth.v"
odb = "build/fge/final.odb"
gds = "build/fge/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fge_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "constant_output"
names = ["dn_tdata[10]", "dn_tdata[11]", "dn_tdata[12]", "dn_tdata[13]", "dn_tdata[14]", "dn_tdata[15]", "dn_tuser[0]", "rec_tuser[3]"]
reason = "the denoised sample is zero-extended from 10 to 16 bits and dn_tuser[0] is 0 (interface specification, section Denoised stream); record types run from 0 to 4, so rec_tuser[3] is 0"

[[rebuilt]]
committed = "views/fge.lef"
built = "build/views/fge.lef"

[[rebuilt]]
committed = "views/fge_ss.lib"
built = "build/views/fge_ss.lib"

[[rebuilt]]
committed = "views/fge_ff.lib"
built = "build/views/fge_ff.lib"
