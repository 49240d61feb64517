# the wide layout's macros, then the shared shift constraints
set ::macro_masters {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64}
source [file join [file dirname [info script]] .. shift.sdc]
