# The totals are kept only while the image count is below saturation
s/if (count_done) begin/if (count_done \&\& image_count != 16'hffff) begin/
