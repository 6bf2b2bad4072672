# Power intent of the block pfv: one always-on domain on VDD and VSS
upf_version 2.1

# Domain
create_power_domain PD_TOP -include_scope

# Supply ports and nets, one port for each supply ("Hard Macro and
# Top-Level Port Supply Intent in UPF 2.1", section 3.1)
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# Primary supply of the domain
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary

# Port states: VDD at 0.7 V typical, never off
add_port_state VDD -state {ON 0.7}
add_port_state VSS -state {ON 0.0}

# SRAM supply pins. Every SRAM's VDD and VSS pin is connected by its
# instance name with connect_supply_net -ports, as section 2.3 of the same
# document connects a macro's pins. Its section 3.4 leaves no supply pin to
# implicit matching, and the generated list names every pin. The SRAMs
# have one supply and no inner domain, so they stay in PD_TOP. The
# instance names follow the lane count, so the list is written at build time
# from the netlist, by the same query that the power grid uses.
load_upf build/upf/pfv_srams.upf
