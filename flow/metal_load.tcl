# Metal-only change: the patched design with its new wiring

# Read the spliced DEF into a database of its own
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED)

# Check the antennas of the new wiring
# A violation stays for sign-off to show, since a diode would be a new cell.
check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antenna.rpt
write_db $::env(ECO_OUT)
