# RELEASE 1.3 INTERFACE
read_slang -D SYNTHESIS --top zns_noc_if rtl/zns_pkg.sv rtl/clock_gate.sv build/equiv_release/zns_noc_if_1_3.sv models/ICGx1_ASAP7_75t_L.v
hierarchy -top zns_noc_if
proc
flatten
opt_clean
rename zns_noc_if gold
design -stash gold

# THIS INTERFACE
read_slang -D SYNTHESIS --top zns_noc_if rtl/zns_pkg.sv rtl/clock_gate.sv rtl/data_select.sv build/equiv_release/zns_noc_if.sv models/ICGx1_ASAP7_75t_L.v models/AOI22x1_ASAP7_75t_L.v
hierarchy -top zns_noc_if
proc
flatten
opt_clean
rename zns_noc_if gate
design -stash gate

# PROOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
