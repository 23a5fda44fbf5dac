# Pipe constraints for the layout

# Read the functional constraints and refuse names that match nothing
# The timer only warns of such names, and a budget that lands on no port would pass unseen.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
