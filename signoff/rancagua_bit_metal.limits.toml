include = "signoff/rancagua_bit.limits.toml"

# A change in metal and via layers alone, on the changed design's final database
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
