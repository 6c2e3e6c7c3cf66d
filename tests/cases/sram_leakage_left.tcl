# the cell leakage left in each copy
regsub {(\n\s*pin\s*\(clk\))} $stripped "\n    cell_leakage_power : 128.900;\\1" stripped
