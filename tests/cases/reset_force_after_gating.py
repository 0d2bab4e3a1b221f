import sys

# The cut-field force moves behind the reset gating, so a reset edge with field_cut at 1 loads
# since 7 into every source.
source, target = sys.argv[1:3]
text = open(source).read()
old = "      value <= rst ? '0 : next_state;\n"
if old not in text:
    sys.exit(f"no source register load in {source}")
text = text.replace(old, """      value <= rst ? '0 : new_state;
      if (field_cut | field_padded) begin
        value.lock32  <= '0;
        value.lock22  <= '0;
        value.since   <= 3'd7;
        value.mode    <= MODE_VIDEO;
        value.partner <= PARTNER_PREV;
        value.mixed   <= 1'b0;
      end
""")
open(target, "w").write(text)
print("cut-field force after the reset gating")
