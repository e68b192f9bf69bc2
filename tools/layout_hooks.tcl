# The layout tool leaves the nets of ports under case analysis unbuffered unless told, and scan_en is one of them.
set repair_design_args {-case_ports}
