# macros of the wide layout, from the released platform copy; each has a typical view only
[[macro]]
name = "fakeram7_256x256"
lef = "build/platform/asap7/lef/fakeram7_256x256.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "build/platform/asap7/lef/fakeregfile_32x46.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["tb/macros/fakeregfile_32x46.sv"]
