ad1535f5c9d59b0a7b4b0c2471061d11660fabf5903338e1b18950efec7a749e  flamingo_dpd_t6.def
366d131f7ba06fd9f6945e1d0f1b370729c498c000756c6f94e7512cc9b5c49d  flamingo_dpd_t6.gds
