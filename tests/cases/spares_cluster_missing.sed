# fails: clusters
# removes the cells and the tie nets of one spine cluster
/^    - spare_spine_4_south_[a-z0-9_]* [A-Za-z0-9_]* + /d
/^    - spare_spine_4_south_\(low\|high\) (/,/;$/d
