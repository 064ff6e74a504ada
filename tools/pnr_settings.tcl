# Layout tool settings

# Leave out the router's and repair's buffers against crosstalk on nets over the
# slices: no limit asks for them, and at the top they took about 17,000 buffers into
# the crowded south strip.
set_signoff_parts -noise_cures 0

# Keep the parasitics of a routed layout that still has router violations, so that the
# final stage can report its timing; the router and the sign-off count the violations.
set ::extraction_options {-allow_connection_faults}
