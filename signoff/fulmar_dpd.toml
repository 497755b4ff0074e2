# ----------------------------------------------------------------------------
# fulmar_dpd.toml    Sign-off configuration of fulmar_dpd
# ----------------------------------------------------------------------------

include = "signoff/fulmar_dpd.limits.toml"
design  = "designs/fulmar_dpd.json"
