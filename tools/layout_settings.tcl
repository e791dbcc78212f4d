# ----------------------------------------------------------------------------
# layout_settings.tcl
# laypnr settings for the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's repairs buffer nets into and among hardened blocks against
# crosstalk that no limit asks for. On the top's global routes that took
# 12,000 buffers and 900 ps of slack, so those cures are turned off. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0
