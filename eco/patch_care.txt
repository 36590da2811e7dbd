# ============================================================================
# patch_care.txt : register states of the forced patch patterns
# ============================================================================
# Random states keep the horizon frozen and the core in reset, so the merge
# never issues and its ties are never reached. In the forced patterns these
# registers hold the given value (x: own random value, not shared by the
# four groups).

# Core running, horizon filled and not frozen
^core_reset\.domain_reset 0
^horizon\.row_enabled 1
^horizon\.enable_count 0
^scan_mode$ 0
^scan_en$ 0

# Keys equal or half a range apart
^group\[\d\]\.heap\.root_entry\[37\]\$ x
^after_entry\[(37|75|113|151)\]\$ x

# Pop, idle and insert state of each heap on its own
^group\[\d\]\.bank\.read_en\$ x
^group\[\d\]\.heap\.(idle|ins_valid|insert_hold)\$ x
