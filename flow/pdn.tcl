add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
# M8 and M9 carry only power, so they get straps of the widest width pdngen
# takes (2 um) at half the pitch of the first grid, 2.5 times its
# conductance: at 1.6 um and pitches of 21.6 and 25 um the north-east memory
# of the RLS engine dropped 3.10% on VSS and 2.54% on VDD, 34 um from its
# nearest VSS bumps along M9, which the sign-off takes at 0.4 ohm a square.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memory pairs
# the memories draw most of the current, so M7 straps over them are doubled.
foreach pattern {u_bank.u_ram* u_rls.u_p*} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set grid [string map {. _ * {}} $pattern]
    define_pdn_grid -macro -name $grid -instances $names -voltage_domains CORE \
        -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
