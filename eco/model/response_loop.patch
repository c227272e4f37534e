--- a/model/response_loop.m
+++ b/model/response_loop.m
@@ -1,10 +1,10 @@
 const
   ID_COUNT: 2;
-  TAG_COUNT: 3;
+  TAG_COUNT: 2;              -- a split read of two bursts
   SLOT_COUNT: 4;
   ID_DEPTH: 2;              -- bursts outstanding per ID
   BURST_MAX: 2;             -- beats in a burst
-  DATA_DEPTH: 3;            -- read-data FIFO entries, also the credits
+  DATA_DEPTH: 2;            -- read-data FIFO entries, also the credits
   BURST_LIVE_MAX: 15;       -- bursts between issue and the fabric
   BOUND: 7;                 -- bus cycles from the R port register to the FIFO write
 
@@ -27,6 +27,7 @@
     position: 0..BURST_MAX-1;
     burst_end: boolean;
     expect_last: boolean;   -- RD_LAST that the fabric expects
+    not_okay: boolean;      -- RRESP other than OKAY
   end;
 
   PortRegister: record
@@ -43,12 +44,15 @@
     tag: Tag;
     rlast: boolean;
     request_last: boolean;  -- request table read data
+    split: boolean;         -- request table read data
     beat: Beat;
   end;
 
   DataRegister: record
     valid: boolean;
     last: boolean;          -- RD_LAST
+    split: boolean;         -- last beat of a split read, before the output register
+    resp: boolean;          -- RD_RESP not OKAY, from the output register on
     beat: Beat;
     timed: boolean;         -- completed the head with a credit free
     age: Age;
@@ -60,6 +64,7 @@
     state: SlotState;       -- slot_written is the valid bit
     owner: Tag;
     last: boolean;
+    split: boolean;
     beat: Beat;
     timed: boolean;
     age: Age;
@@ -80,6 +85,7 @@
   TableEntry: record
     busy: boolean;
     request_last: boolean;
+    split: boolean;         -- an earlier burst of the request was issued
   end;
 
   -- AR as the NoC holds it
@@ -100,6 +106,7 @@
   FifoEntry: record
     visible: boolean;       -- write pointer published
     last: boolean;
+    resp: boolean;
     beat: Beat;
   end;
 
@@ -111,9 +118,13 @@
   fifo_count: Credit;
   delivered: 0..BURST_MAX-1;
   live: 0..BURST_LIVE_MAX;
+  request_error: boolean;   -- an earlier beat of the open request had an error
+  request_split: boolean;   -- an earlier burst of the open request was delivered
 
   -- ISSUE
   drain: boolean;
+  request_open: boolean;    -- the last burst issued did not end its request
+  last_tag: Tag;            -- the tag of every request-last burst
   table: array[Tag] of TableEntry;
   queue: array[AxiId] of IdQueue;
 
@@ -127,6 +138,7 @@
   credits: Credit;
   reading: DataRegister;    -- cycle 4, register-file data out
   output: DataRegister;     -- cycle 5, output register
+  worst: boolean;           -- worst RRESP drained since the last request ended
 
   -- NOC
   noc: array[AxiId] of NocQueue;
@@ -136,6 +148,17 @@
   return exists id: AxiId do queue[id].count > 0 end;
 end;
 
+-- A beat with an error anywhere from the R port register to the fabric
+function ErrorInFlight(): boolean;
+begin
+  return (port.valid & port.beat.not_okay)
+    | (computed.valid & computed.beat.not_okay)
+    | (exists index: Slot do rob[index].state = slot_written & rob[index].beat.not_okay end)
+    | (reading.valid & reading.beat.not_okay)
+    | (output.valid & output.beat.not_okay)
+    | (exists i: 0..DATA_DEPTH-1 do i < fifo_count & fifo[i].beat.not_okay end);
+end;
+
 function LeastLoaded(): AxiId;
 var
   best: AxiId;
@@ -172,6 +195,7 @@
   rob[index].state := slot_free;
   undefine rob[index].owner;
   undefine rob[index].last;
+  undefine rob[index].split;
   undefine rob[index].beat;
   undefine rob[index].timed;
   undefine rob[index].age;
@@ -241,6 +265,8 @@
 begin
   live := 0;
   delivered := 0;
+  request_error := false;
+  request_split := false;
   for id: AxiId do
     for i: 0..ID_DEPTH-1 do
       if i < noc[id].count then
@@ -282,10 +308,16 @@
   fifo_count := 0;
   delivered := 0;
   live := 0;
+  request_error := false;
+  request_split := false;
   drain := false;
+  request_open := false;
+  last_tag := 0;
+  worst := false;
   for tag: Tag do
     table[tag].busy := false;
     undefine table[tag].request_last;
+    undefine table[tag].split;
   end;
   for id: AxiId do
     queue[id].count := 0;
@@ -314,9 +346,13 @@
 -- The rule computes the registers of the next cycle from those of this one. Steps that read a
 -- register run before the steps that write it.
 
-ruleset choice: NocChoice; offer: Offer do
+ruleset choice: NocChoice; not_okay: boolean; offer: Offer do
   rule "bus cycle"
     (choice = ID_COUNT | noc[choice].count > 0)
+    & (choice < ID_COUNT | !not_okay)
+    -- At most one beat with an error is on its way to the fabric. With an error on any beat the model
+    -- runs far past five minutes, and a single error already reaches every stage of the loop.
+    & (!not_okay | !ErrorInFlight())
     & (offer = 0 | CanIssue(offer))
   ==>
   var
@@ -348,12 +384,23 @@
       assert !output.timed | output.age <= BOUND "head beat later than the bound";
       fifo[fifo_count].visible := false;
       fifo[fifo_count].last := output.last;
+      fifo[fifo_count].resp := output.resp;
       fifo[fifo_count].beat := output.beat;
       fifo_count := fifo_count + 1;
     end;
 
     -- CYCLE 4, OUTPUT REGISTER
+    -- The last beat of a split read leaves with the worst response drained since the last request ended.
     output := reading;
+    if output.valid then
+      output.resp := reading.beat.not_okay | (reading.split & worst);
+      undefine output.split;
+      if reading.last then
+        worst := false;
+      else
+        worst := worst | reading.beat.not_okay;
+      end;
+    end;
     if output.valid & output.timed then
       assert output.age < BOUND "head beat later than the bound";
       output.age := output.age + 1;
@@ -391,7 +438,9 @@
       table[tag].busy := true;
       -- The request-last flag is tied to the tag. A free choice here multiplies the states by 25,
       -- and the message model already covers it.
-      table[tag].request_last := tag = 0;
+      table[tag].request_last := tag = last_tag;
+      table[tag].split := request_open;
+      request_open := tag != last_tag;
 
       queue[id].entry[queue[id].count].tag := tag;
       queue[id].entry[queue[id].count].base := (tail + SLOT_COUNT - length) % SLOT_COUNT;
@@ -407,7 +456,7 @@
       address.stale := false;
       address.burst := live;
       address.length := length;
-      address.request_last := tag = 0;
+      address.request_last := tag = last_tag;
       live := live + 1;
       noc[id].entry[noc[id].count] := address;
       if noc[id].count = 0 then
@@ -423,6 +472,8 @@
       read_index := head;
       reading.valid := true;
       reading.last := rob[head].last;
+      reading.split := rob[head].split;
+      undefine reading.resp;
       reading.beat := rob[head].beat;
       reading.timed := rob[head].timed;
       if rob[head].timed then
@@ -454,6 +505,11 @@
       rob[index].state := slot_written;
       undefine rob[index].owner;
       rob[index].last := computed.rlast & computed.request_last;
+      if computed.rlast & computed.request_last then
+        rob[index].split := computed.split;
+      else
+        rob[index].split := false;
+      end;
       rob[index].beat := computed.beat;
       -- the beat is valid at the head in cycle 3 with a credit free
       rob[index].timed := index = head & credits > 0;
@@ -483,14 +539,17 @@
         if port.rlast then
           assert !(issued & issue_tag = entry.tag) "request table read and written at one tag";
           computed.request_last := table[entry.tag].request_last;
+          computed.split := table[entry.tag].split;
         else
           computed.request_last := false;
+          undefine computed.split;
         end;
       end;
 
       if port.rlast then
         table[entry.tag].busy := false;
         undefine table[entry.tag].request_last;
+        undefine table[entry.tag].split;
         for i: 0..ID_DEPTH-2 do
           queue[id].entry[i] := queue[id].entry[i + 1];
         end;
@@ -522,6 +581,7 @@
       port.rlast := last;
       port.beat.stale := address.stale;
       port.beat.burst_end := last;
+      port.beat.not_okay := not_okay & !address.stale;
       if address.stale then
         undefine port.beat.burst;
         undefine port.beat.position;
@@ -558,6 +618,9 @@
       undefine fifo;
       fifo_count := 0;
       credits := DATA_DEPTH;
+      worst := false;
+      -- A request cut by the reset would otherwise mark the last burst of the next one as split.
+      request_open := false;
       for k: Slot do
         ClearSlot(k);
       end;
@@ -596,6 +659,13 @@
   assert beat.position = delivered "beat delivered out of address order";
   assert last = beat.expect_last "RD_LAST wrong";
   credits := credits + 1;
+  if beat.expect_last then
+    request_error := false;
+    request_split := false;
+  else
+    request_error := request_error | beat.not_okay;
+    request_split := request_split | beat.burst_end;
+  end;
   if beat.burst_end then
     Retire();
   else
@@ -604,12 +674,18 @@
 end;
 
 -- fabric_down as the bus side sees it, after its synchronizer
-rule "fabric reset"
-  !fabric_down
-==>
-begin
-  fabric_down := true;
-  ForgetAll();
+-- With tag 0 ending every request, the first request after a reset never has two bursts, since all
+-- tags are free once the old bursts have drained. The reset therefore chooses the tag that ends
+-- requests from then on.
+ruleset next_last_tag: Tag do
+  rule "fabric reset"
+    !fabric_down
+  ==>
+  begin
+    fabric_down := true;
+    last_tag := next_last_tag;
+    ForgetAll();
+  end;
 end;
 
 rule "fabric reset ends"
@@ -622,6 +698,11 @@
 
 -- PROPERTIES
 
+-- The fabric takes the FIFO head next, after every earlier beat of its request.
+invariant "the last beat of a split read carries the worst response of the read"
+  fifo_count = 0 | fifo[0].beat.stale
+  | fifo[0].resp = (fifo[0].beat.not_okay | (fifo[0].beat.expect_last & request_split & request_error));
+
 invariant "credits cover the beats behind the head read"
   fabric_down
   | credits + (reading.valid ? 1 : 0) + (output.valid ? 1 : 0) + fifo_count = DATA_DEPTH;
