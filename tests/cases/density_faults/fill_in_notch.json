{"about": "Written by hand for flow/scripts/check_density.py: one Metal5 filler in the notch, which belongs to the chip.",
 "edit": "add_box", "layer": [67, 22], "rect": [2500.0, 1500.0, 2505.0, 1505.0], "judged": "Metal5", "fails": "outside"}
