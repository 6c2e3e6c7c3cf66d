# a stray shape on M5 in the top cell
layout.top_cell().shapes(layout.layer(50, 0)).insert(kdb.Box(0, 0, 400, 400))  # noqa: F821
