# One more marker on Metal3, at a ratio far over the allowance
/^ <items>$/a\
  <item>\
   <tags/>\
   <category>'Ant.b_Metal3'</category>\
   <cell>emerald_chip</cell>\
   <visited>false</visited>\
   <multiplicity>1</multiplicity>\
   <comment/>\
   <image/>\
   <values>\
    <value>polygon: (1000,1000;1000,1001.5;1000.13,1001.5;1000.13,1000)</value>\
    <value>[#m1_ratio] float: 12.5</value>\
    <value>[#m2_ratio] float: 4000</value>\
    <value>[#m3_ratio] float: 5986.5</value>\
    <value>[#sum_m1_m2] float: 4012.5</value>\
    <value>[#sum_m1_m3] float: 9999</value>\
   </values>\
  </item>
