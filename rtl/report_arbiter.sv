// Report queue input shared by FILL reports of the walk and answers of the strategy book.
module report_arbiter (
  input  logic [2:0]   free_entries,
  input  logic         fill_request,
  input  logic [255:0] fill_data,
  output logic         fill_accept,
  input  logic         book_request,
  input  logic [255:0] book_data,
  output logic         book_accept,
  output logic         push,
  output logic [255:0] push_data
);

  logic room;

  // FILL FIRST
  // A walk holds locks until its last report is queued, so its reports go ahead of the book's answers.
  assign room        = free_entries != 3'd0;
  assign fill_accept = room & fill_request;
  assign book_accept = room & book_request & ~fill_request;
  assign push        = fill_accept | book_accept;
  assign push_data   = fill_request ? fill_data : book_data;

endmodule
