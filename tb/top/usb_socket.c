/* ========================================================================== */
/* usb_socket.c : Unix-domain sockets of the top-level bench                  */
/* ========================================================================== */

#include <errno.h>
#include <fcntl.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#ifdef __cplusplus
extern "C" {
#endif

/* -------------------------------------------------------------------------- */
/* Endpoints                                                                  */
/* -------------------------------------------------------------------------- */
/* The byte socket takes one client at a time. The control socket takes a
   few at once, because the tool holds its own connection beside a test's. */
#define ENDPOINTS   4
#define CLIENTS     4
#define INPUT_BYTES 65536
#define LINE_BYTES  4096

struct client {
  int            fd;
  unsigned char  input[INPUT_BYTES];
  size_t         input_head;
  size_t         input_tail;
  unsigned char *output;
  size_t         output_size;
  size_t         output_used;
};

struct endpoint {
  int           listen_fd;
  int           client_limit;
  char          path[108];
  struct client clients[CLIENTS];
  int           reply_client;
  unsigned long connections;
  char          line[LINE_BYTES];
};

static struct endpoint endpoints[ENDPOINTS];
static int             endpoint_count;

static struct endpoint *lookup(int handle) {
  if (handle < 0 || handle >= endpoint_count) return NULL;
  return &endpoints[handle];
}

static void drop_client(struct client *c) {
  if (c->fd >= 0) close(c->fd);
  c->fd          = -1;
  c->input_head  = 0;
  c->input_tail  = 0;
  c->output_used = 0;
}

static void remove_paths(void) {
  for (int i = 0; i < endpoint_count; i++) {
    for (int k = 0; k < CLIENTS; k++) drop_client(&endpoints[i].clients[k]);
    if (endpoints[i].listen_fd >= 0) close(endpoints[i].listen_fd);
    unlink(endpoints[i].path);
  }
  endpoint_count = 0;
}

static void queue_byte(struct client *c, int value) {
  if (c->fd < 0) return;
  if (c->output_used == c->output_size) {
    size_t         size   = c->output_size == 0 ? 4096 : 2 * c->output_size;
    unsigned char *output = (unsigned char *)realloc(c->output, size);
    if (output == NULL) return;
    c->output      = output;
    c->output_size = size;
  }
  c->output[c->output_used++] = (unsigned char)value;
}

static void exchange(struct client *c) {
  ssize_t count;

  while (c->output_used != 0) {
    count = send(c->fd, c->output, c->output_used, MSG_NOSIGNAL);
    if (count < 0) {
      if (errno == EAGAIN || errno == EWOULDBLOCK) break;
      drop_client(c);
      return;
    }
    memmove(c->output, c->output + count, c->output_used - (size_t)count);
    c->output_used -= (size_t)count;
  }

  if (c->input_head == c->input_tail) {
    c->input_head = 0;
    c->input_tail = 0;
  }
  if (c->input_tail < INPUT_BYTES) {
    count = recv(c->fd, c->input + c->input_tail, INPUT_BYTES - c->input_tail, 0);
    if (count == 0 || (count < 0 && errno != EAGAIN && errno != EWOULDBLOCK)) {
      drop_client(c);
      return;
    }
    if (count > 0) c->input_tail += (size_t)count;
  }
}

/* -------------------------------------------------------------------------- */
/* Set-up                                                                     */
/* -------------------------------------------------------------------------- */
/* Returns a handle, or -1 with the reason printed. A stale socket file left
   by an earlier run is removed first. */
int sim_socket_listen(const char *path, int client_limit) {
  struct sockaddr_un address;
  struct endpoint   *e;
  int                fd;

  if (endpoint_count == ENDPOINTS || strlen(path) >= sizeof address.sun_path) {
    fprintf(stderr, "usb_socket: cannot serve %s\n", path);
    return -1;
  }
  if (endpoint_count == 0) {
    signal(SIGPIPE, SIG_IGN);
    atexit(remove_paths);
  }

  fd = socket(AF_UNIX, SOCK_STREAM, 0);
  if (fd < 0) {
    fprintf(stderr, "usb_socket: socket: %s\n", strerror(errno));
    return -1;
  }
  memset(&address, 0, sizeof address);
  address.sun_family = AF_UNIX;
  strcpy(address.sun_path, path);
  unlink(path);
  if (bind(fd, (struct sockaddr *)&address, sizeof address) < 0 || listen(fd, 4) < 0) {
    fprintf(stderr, "usb_socket: %s: %s\n", path, strerror(errno));
    close(fd);
    return -1;
  }
  fcntl(fd, F_SETFL, fcntl(fd, F_GETFL) | O_NONBLOCK);

  e = &endpoints[endpoint_count];
  memset(e, 0, sizeof *e);
  e->listen_fd    = fd;
  e->client_limit = client_limit < 1 ? 1 : client_limit > CLIENTS ? CLIENTS : client_limit;
  for (int k = 0; k < CLIENTS; k++) e->clients[k].fd = -1;
  strcpy(e->path, path);
  return endpoint_count++;
}

/* -------------------------------------------------------------------------- */
/* Exchange                                                                   */
/* -------------------------------------------------------------------------- */
/* Accepts clients up to the limit, sends what is queued and reads what has
   arrived. Returns the number of clients connected. A client that closes its
   end is dropped with its unread input, and the next one is accepted on a
   later call. */
int sim_socket_poll(int handle) {
  struct endpoint *e = lookup(handle);
  int              connected = 0;

  if (e == NULL) return 0;
  for (int k = 0; k < e->client_limit; k++) {
    struct client *c = &e->clients[k];
    if (c->fd < 0) {
      c->fd = accept(e->listen_fd, NULL, NULL);
      if (c->fd < 0) continue;
      fcntl(c->fd, F_SETFL, fcntl(c->fd, F_GETFL) | O_NONBLOCK);
      e->connections++;
    }
    exchange(c);
    connected += c->fd >= 0;
  }
  return connected;
}

int sim_socket_connections(int handle) {
  struct endpoint *e = lookup(handle);
  return e == NULL ? 0 : (int)e->connections;
}

/* Next received byte of the first client, or -1 */
int sim_socket_get(int handle) {
  struct endpoint *e = lookup(handle);
  struct client   *c;
  if (e == NULL) return -1;
  c = &e->clients[0];
  if (c->input_head == c->input_tail) return -1;
  return c->input[c->input_head++];
}

/* Bytes to the first client are queued and leave at the next poll. A byte
   queued with no client connected is dropped, as the bridge drops bytes of a
   closed link. */
void sim_socket_put(int handle, int value) {
  struct endpoint *e = lookup(handle);
  if (e != NULL) queue_byte(&e->clients[0], value);
}

/* Drops the bytes received and not yet taken, as a link drop flushes the
   bridge's FIFO towards the switch */
void sim_socket_drop_input(int handle) {
  struct endpoint *e = lookup(handle);
  if (e == NULL) return;
  for (int k = 0; k < CLIENTS; k++) {
    e->clients[k].input_head = 0;
    e->clients[k].input_tail = 0;
  }
}

/* -------------------------------------------------------------------------- */
/* Text lines                                                                 */
/* -------------------------------------------------------------------------- */
/* Next complete line of any client without its end, or an empty string when
   no whole line has arrived. An empty line is returned as a single space.
   The reply goes to the client that sent the line. */
const char *sim_socket_line(int handle) {
  struct endpoint *e = lookup(handle);

  if (e == NULL) return "";
  for (int step = 1; step <= e->client_limit; step++) {
    int            k = (e->reply_client + step) % e->client_limit;
    struct client *c = &e->clients[k];
    unsigned char *end;
    size_t         length;

    if (c->fd < 0) continue;
    end = (unsigned char *)memchr(c->input + c->input_head, '\n', c->input_tail - c->input_head);
    if (end == NULL) continue;
    length = (size_t)(end - (c->input + c->input_head));
    if (length >= LINE_BYTES) length = LINE_BYTES - 1;
    memcpy(e->line, c->input + c->input_head, length);
    e->line[length] = '\0';
    if (length > 0 && e->line[length - 1] == '\r') e->line[length - 1] = '\0';
    if (e->line[0] == '\0') strcpy(e->line, " ");
    c->input_head   = (size_t)(end - c->input) + 1;
    e->reply_client = k;
    return e->line;
  }
  return "";
}

void sim_socket_put_line(int handle, const char *text) {
  struct endpoint *e = lookup(handle);
  struct client   *c;
  if (e == NULL) return;
  c = &e->clients[e->reply_client];
  for (const char *p = text; *p != '\0'; p++) queue_byte(c, (unsigned char)*p);
  queue_byte(c, '\n');
}

/* Sends what is queued, waiting up to one second, so that the last reply
   reaches its client before the run ends */
void sim_socket_finish(int handle) {
  struct endpoint *e = lookup(handle);
  for (int i = 0; e != NULL && i < 1000; i++) {
    size_t queued = 0;
    sim_socket_poll(handle);
    for (int k = 0; k < CLIENTS; k++) queued += e->clients[k].fd >= 0 ? e->clients[k].output_used : 0;
    if (queued == 0) break;
    usleep(1000);
  }
}

#ifdef __cplusplus
}
#endif
