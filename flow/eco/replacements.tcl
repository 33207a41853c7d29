# replacements for the masters that the kit update bans, by name without the threshold
# voltage suffix, which each replacement keeps

# the same function at the nearest drive
set ::replacements [dict create \
  INVxp33     {INVxp67} \
  NAND2xp33   {NAND2xp5} \
  AOI21xp33   {AOI21xp5} \
  OAI21xp33   {OAI21xp5} \
  AOI22xp33   {AOI22xp5} \
  OAI22xp33   {OAI22xp5} \
  NOR2xp33    {NOR2xp67} \
  NAND3xp33   {NAND3x1} \
  NOR3xp33    {NOR3x1} \
  AOI31xp33   {AOI31xp67} \
  OAI31xp33   {OAI31xp67} \
  O2A1O1Ixp33 {O2A1O1Ixp5} \
]

# These have no allowed master of the same function. The gate without the output inversion
# takes the banned cell's name, and a second cell drives the output net. Where the first cell
# has one group input more, a pin of that group is repeated, which leaves its function as it
# was. Each entry: first master, its pins from the banned cell's pins, second master, and its
# pins, where - is the net between the two.
dict set ::replacements A2O1A1Ixp33 {AO21x1   {A1 A1 A2 A2 B B} NAND2xp5 {A - B C}}
dict set ::replacements AOI32xp33   {AO32x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} INVxp67 {A -}}
dict set ::replacements AOI33xp33   {AO33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVxp67 {A -}}
dict set ::replacements AOI222xp33  {AO222x2  {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements AOI311xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B B2 B B3 B C C} INVxp67 {A -}}
dict set ::replacements AOI321xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C C} INVxp67 {A -}}
dict set ::replacements AOI331xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1} INVxp67 {A -}}
dict set ::replacements AOI332xp33  {AO332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements AOI333xp33  {AO333x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVxp67 {A -}}
dict set ::replacements OAI32xp33   {OA33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2} INVxp67 {A -}}
dict set ::replacements OAI33xp33   {OA33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVxp67 {A -}}
dict set ::replacements OAI222xp33  {OA222x2  {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI311xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B1 B3 B1 C1 C1} INVxp67 {A -}}
dict set ::replacements OAI321xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C} INVxp67 {A -}}
dict set ::replacements OAI322xp33  {OA332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI331xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1} INVxp67 {A -}}
dict set ::replacements OAI332xp33  {OA332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI333xp33  {OA333x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVxp67 {A -}}
