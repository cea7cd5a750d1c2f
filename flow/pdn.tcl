source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_5_regions.odb

# TAPS
# Each row segment ends in a tap, and taps repeat every 25 um, inside the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 straps feed the rows and the SRAMs' M4 stripes at a 1.8 um pitch,
# since the static drop missed 3% on both rails with every sparser M5 tried (doc/flow.rst, Static
# IR drop). M6 is kept sparse, to leave its tracks to the clock trunks and the crossbar buses; M7
# is twice as dense. M8 and M9 carry power only, wide and dense under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rule deck wants wider cut spacing above M6 than the grid generator's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK
# Every supply pin must sit on its net, and each net must reach the grid in one piece.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_6_pdn.odb
