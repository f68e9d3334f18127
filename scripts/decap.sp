decoupling cells, capacitance between the rails at 1.2 V
* run from a folder holding the kit's ngspice .spiceinit, with PDK_ROOT and PDK=ihp-sg13g2 set
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
Vdecap4 rail4 0 dc 1.2 ac 1
Vdecap8 rail8 0 dc 1.2 ac 1
Xdecap4 rail4 0 sg13g2_decap_4
Xdecap8 rail8 0 sg13g2_decap_8
.control
ac lin 1 1e6 1e6
let decap_4_ff = -imag(i(Vdecap4)) / (2 * pi * 1e6) * 1e15
let decap_8_ff = -imag(i(Vdecap8)) / (2 * pi * 1e6) * 1e15
print decap_4_ff decap_8_ff
.endc
.end
