run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-1,synthesis,-0.055,,,,,81979,first-placement.rst
place-1,detailed placement,-0.599,-440.0,0.025,0.099,,88396,first-placement.rst
