# Repair settings of the layout tool for detailed placement

# The test inputs are held by case analysis in the functional constraints, and their nets would keep every load
# unless repair is told to buffer them too.
lappend repair_design_options -case_ports
