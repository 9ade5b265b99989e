# Routed design under one constraint file

# Read the cells, the netlist and its parasitics
# In OpenROAD the kit's LEF views go in first, so that the sign-off helper
# finds the macros and leaves them out of the mean clock arrival, as it does
# at sign-off.
puts "reading the netlist and [file tail $::env(SPEF)]"
foreach liberty $::env(LINK_LIBS) {
    read_liberty $liberty
}
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# Apply the constraints to the built tree
puts "reading $sdc"
set clock_tree_built 1
source $sdc
