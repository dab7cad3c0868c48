# Metal-only trial on the release 1.2 layout, written by hand (not generated): REVISION reads 0x22, the next
# metal revision, in no release. Bits 0 and 1 change, and each moves its multiplexer's tie input to the other
# pin of its own group's tie (the integration notes, Revision bits). Nothing else changes.
set metal_spares {
  {spare_60_mux2_2_7 {A0 {tie spare_60_tie HI}}}
  {spare_58_mux2_2_7 {A0 {tie spare_58_tie LO}}}
}
set metal_endpoints {}
