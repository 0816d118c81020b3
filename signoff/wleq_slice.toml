include = "signoff/wleq_slice.limits.toml"
design = "design.json"

[files]
synth = "build/wleq_slice/synth.v"
odb = "build/wleq_slice/final.odb"
gds = "build/wleq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wleq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wleq_slice.shift.sdc"]

# The kit's model ORs writes into the old word and starts at X
[[macro]]
name = "fakeram_256x128"
model = ["rtl/fakeram_256x128_model.sv"]

# Hardened partition, eight copies
[[macro]]
name = "wleq_partition"
lef = "build/wleq_partition/views/wleq_partition.lef"
gds = "build/wleq_partition/final.gds"
lib = { slow = "build/wleq_partition/views/wleq_partition_SS.lib", typical = "build/wleq_partition/views/wleq_partition_TT.lib", fast = "build/wleq_partition/views/wleq_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve core chains and one fabric chain after synthesis"
