# Tree builder settings of the layout tool

# The tree builder spends skew on timing unless this bounds it; the specification allows 80 ps after routing.
lappend cts_options -max_skew 50

# Repairs also buffer nets against crosstalk, which no limit asks for and which crowds the routes.
set_signoff_parts -noise_cures 0
