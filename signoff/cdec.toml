# ============================================================
# cdec.toml  Sign-off configuration of the base revision
# ============================================================

include = "signoff/cdec.limits.toml"
design  = "design.json"
