# ============================================================================
# base.toml : sources of the base revision
# ============================================================================
design = "design.json"
