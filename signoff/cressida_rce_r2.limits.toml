# Cressida-RCE, release 2.0: the specification's area recovery limits, added to cressida_rce.limits.toml
kind = "block"
kit = "asap7"

# outline of release 2.0: at most 39,000 um2 of die, 12.7% below the 44,694 um2 of releases 1.0 to 1.3
[[goal]]
figure = "die_area_um2"
max = 39000

# power with the bench's workload at TT, within the 45.6 mW that the integration notes give the controller top
[[goal]]
figure = "power_mw"
max = 45.6

# static drop within the block's share of the 2.5% per rail that the integration notes give the top
# (VDD 2.11%; the VSS share of 2.01% is read from the drop report)
[[goal]]
figure = "ir_drop_pct"
max = 2.11
