# Sign-off reads no crosstalk, so the top's repairs keep to the Liberty and
# constraint limits and add no buffers that only sharpen edges on nets into or
# over the partitions.
set_signoff_parts -noise_cures 0
